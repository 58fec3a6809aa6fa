# -----------------------------------------------------------------------------
# cre_slice_sources.toml  Supply feed points, written by supply_sources.tcl
# -----------------------------------------------------------------------------
# One point every 10.8 um along each M6 supply pin, where the parent's
# straps cross it. Made by 'make slice-sources' from 6_final.odb.
[power]
sources.VDD = [
    ["M6", 3.080, 104.577], ["M6", 13.880, 104.577], ["M6", 24.680, 104.577], ["M6", 35.480, 104.577], ["M6", 46.280, 104.577], ["M6", 57.080, 104.577], ["M6", 67.880, 104.577], ["M6", 78.680, 104.577], ["M6", 89.480, 104.577], ["M6", 100.280, 104.577], ["M6", 111.080, 104.577], ["M6", 121.880, 104.577], ["M6", 132.680, 104.577], ["M6", 143.480, 104.577], ["M6", 154.280, 104.577],
    ["M6", 3.080, 99.177], ["M6", 13.880, 99.177], ["M6", 24.680, 99.177], ["M6", 35.480, 99.177], ["M6", 46.280, 99.177], ["M6", 57.080, 99.177], ["M6", 67.880, 99.177], ["M6", 78.680, 99.177], ["M6", 89.480, 99.177], ["M6", 100.280, 99.177], ["M6", 111.080, 99.177], ["M6", 121.880, 99.177], ["M6", 132.680, 99.177], ["M6", 143.480, 99.177], ["M6", 154.280, 99.177],
    ["M6", 3.080, 93.777], ["M6", 13.880, 93.777], ["M6", 24.680, 93.777], ["M6", 35.480, 93.777], ["M6", 46.280, 93.777], ["M6", 57.080, 93.777], ["M6", 67.880, 93.777], ["M6", 78.680, 93.777], ["M6", 89.480, 93.777], ["M6", 100.280, 93.777], ["M6", 111.080, 93.777], ["M6", 121.880, 93.777], ["M6", 132.680, 93.777], ["M6", 143.480, 93.777], ["M6", 154.280, 93.777],
    ["M6", 3.080, 88.377], ["M6", 13.880, 88.377], ["M6", 24.680, 88.377], ["M6", 35.480, 88.377], ["M6", 46.280, 88.377], ["M6", 57.080, 88.377], ["M6", 67.880, 88.377], ["M6", 78.680, 88.377], ["M6", 89.480, 88.377], ["M6", 100.280, 88.377], ["M6", 111.080, 88.377], ["M6", 121.880, 88.377], ["M6", 132.680, 88.377], ["M6", 143.480, 88.377], ["M6", 154.280, 88.377],
    ["M6", 3.080, 82.977], ["M6", 13.880, 82.977], ["M6", 24.680, 82.977], ["M6", 35.480, 82.977], ["M6", 46.280, 82.977], ["M6", 57.080, 82.977], ["M6", 67.880, 82.977], ["M6", 78.680, 82.977], ["M6", 89.480, 82.977], ["M6", 100.280, 82.977], ["M6", 111.080, 82.977], ["M6", 121.880, 82.977], ["M6", 132.680, 82.977], ["M6", 143.480, 82.977], ["M6", 154.280, 82.977],
    ["M6", 3.080, 77.577], ["M6", 13.880, 77.577], ["M6", 24.680, 77.577], ["M6", 35.480, 77.577], ["M6", 46.280, 77.577], ["M6", 57.080, 77.577], ["M6", 67.880, 77.577], ["M6", 78.680, 77.577], ["M6", 89.480, 77.577], ["M6", 100.280, 77.577], ["M6", 111.080, 77.577], ["M6", 121.880, 77.577], ["M6", 132.680, 77.577], ["M6", 143.480, 77.577], ["M6", 154.280, 77.577],
    ["M6", 3.080, 72.177], ["M6", 13.880, 72.177], ["M6", 24.680, 72.177], ["M6", 35.480, 72.177], ["M6", 46.280, 72.177], ["M6", 57.080, 72.177], ["M6", 67.880, 72.177], ["M6", 78.680, 72.177], ["M6", 89.480, 72.177], ["M6", 100.280, 72.177], ["M6", 111.080, 72.177], ["M6", 121.880, 72.177], ["M6", 132.680, 72.177], ["M6", 143.480, 72.177], ["M6", 154.280, 72.177],
    ["M6", 3.080, 66.777], ["M6", 13.880, 66.777], ["M6", 24.680, 66.777], ["M6", 35.480, 66.777], ["M6", 46.280, 66.777], ["M6", 57.080, 66.777], ["M6", 67.880, 66.777], ["M6", 78.680, 66.777], ["M6", 89.480, 66.777], ["M6", 100.280, 66.777], ["M6", 111.080, 66.777], ["M6", 121.880, 66.777], ["M6", 132.680, 66.777], ["M6", 143.480, 66.777], ["M6", 154.280, 66.777],
    ["M6", 3.080, 61.377], ["M6", 13.880, 61.377], ["M6", 24.680, 61.377], ["M6", 35.480, 61.377], ["M6", 46.280, 61.377], ["M6", 57.080, 61.377], ["M6", 67.880, 61.377], ["M6", 78.680, 61.377], ["M6", 89.480, 61.377], ["M6", 100.280, 61.377], ["M6", 111.080, 61.377], ["M6", 121.880, 61.377], ["M6", 132.680, 61.377], ["M6", 143.480, 61.377], ["M6", 154.280, 61.377],
    ["M6", 3.080, 55.977], ["M6", 13.880, 55.977], ["M6", 24.680, 55.977], ["M6", 35.480, 55.977], ["M6", 46.280, 55.977], ["M6", 57.080, 55.977], ["M6", 67.880, 55.977], ["M6", 78.680, 55.977], ["M6", 89.480, 55.977], ["M6", 100.280, 55.977], ["M6", 111.080, 55.977], ["M6", 121.880, 55.977], ["M6", 132.680, 55.977], ["M6", 143.480, 55.977], ["M6", 154.280, 55.977],
    ["M6", 3.080, 50.577], ["M6", 13.880, 50.577], ["M6", 24.680, 50.577], ["M6", 35.480, 50.577], ["M6", 46.280, 50.577], ["M6", 57.080, 50.577], ["M6", 67.880, 50.577], ["M6", 78.680, 50.577], ["M6", 89.480, 50.577], ["M6", 100.280, 50.577], ["M6", 111.080, 50.577], ["M6", 121.880, 50.577], ["M6", 132.680, 50.577], ["M6", 143.480, 50.577], ["M6", 154.280, 50.577],
    ["M6", 3.080, 45.177], ["M6", 13.880, 45.177], ["M6", 24.680, 45.177], ["M6", 35.480, 45.177], ["M6", 46.280, 45.177], ["M6", 57.080, 45.177], ["M6", 67.880, 45.177], ["M6", 78.680, 45.177], ["M6", 89.480, 45.177], ["M6", 100.280, 45.177], ["M6", 111.080, 45.177], ["M6", 121.880, 45.177], ["M6", 132.680, 45.177], ["M6", 143.480, 45.177], ["M6", 154.280, 45.177],
    ["M6", 3.080, 39.777], ["M6", 13.880, 39.777], ["M6", 24.680, 39.777], ["M6", 35.480, 39.777], ["M6", 46.280, 39.777], ["M6", 57.080, 39.777], ["M6", 67.880, 39.777], ["M6", 78.680, 39.777], ["M6", 89.480, 39.777], ["M6", 100.280, 39.777], ["M6", 111.080, 39.777], ["M6", 121.880, 39.777], ["M6", 132.680, 39.777], ["M6", 143.480, 39.777], ["M6", 154.280, 39.777],
    ["M6", 3.080, 34.377], ["M6", 13.880, 34.377], ["M6", 24.680, 34.377], ["M6", 35.480, 34.377], ["M6", 46.280, 34.377], ["M6", 57.080, 34.377], ["M6", 67.880, 34.377], ["M6", 78.680, 34.377], ["M6", 89.480, 34.377], ["M6", 100.280, 34.377], ["M6", 111.080, 34.377], ["M6", 121.880, 34.377], ["M6", 132.680, 34.377], ["M6", 143.480, 34.377], ["M6", 154.280, 34.377],
    ["M6", 3.080, 28.977], ["M6", 13.880, 28.977], ["M6", 24.680, 28.977], ["M6", 35.480, 28.977], ["M6", 46.280, 28.977], ["M6", 57.080, 28.977], ["M6", 67.880, 28.977], ["M6", 78.680, 28.977], ["M6", 89.480, 28.977], ["M6", 100.280, 28.977], ["M6", 111.080, 28.977], ["M6", 121.880, 28.977], ["M6", 132.680, 28.977], ["M6", 143.480, 28.977], ["M6", 154.280, 28.977],
    ["M6", 3.080, 23.577], ["M6", 13.880, 23.577], ["M6", 24.680, 23.577], ["M6", 35.480, 23.577], ["M6", 46.280, 23.577], ["M6", 57.080, 23.577], ["M6", 67.880, 23.577], ["M6", 78.680, 23.577], ["M6", 89.480, 23.577], ["M6", 100.280, 23.577], ["M6", 111.080, 23.577], ["M6", 121.880, 23.577], ["M6", 132.680, 23.577], ["M6", 143.480, 23.577], ["M6", 154.280, 23.577],
    ["M6", 3.080, 18.177], ["M6", 13.880, 18.177], ["M6", 24.680, 18.177], ["M6", 35.480, 18.177], ["M6", 46.280, 18.177], ["M6", 57.080, 18.177], ["M6", 67.880, 18.177], ["M6", 78.680, 18.177], ["M6", 89.480, 18.177], ["M6", 100.280, 18.177], ["M6", 111.080, 18.177], ["M6", 121.880, 18.177], ["M6", 132.680, 18.177], ["M6", 143.480, 18.177], ["M6", 154.280, 18.177],
    ["M6", 3.080, 12.777], ["M6", 13.880, 12.777], ["M6", 24.680, 12.777], ["M6", 35.480, 12.777], ["M6", 46.280, 12.777], ["M6", 57.080, 12.777], ["M6", 67.880, 12.777], ["M6", 78.680, 12.777], ["M6", 89.480, 12.777], ["M6", 100.280, 12.777], ["M6", 111.080, 12.777], ["M6", 121.880, 12.777], ["M6", 132.680, 12.777], ["M6", 143.480, 12.777], ["M6", 154.280, 12.777],
    ["M6", 3.080, 7.377], ["M6", 13.880, 7.377], ["M6", 24.680, 7.377], ["M6", 35.480, 7.377], ["M6", 46.280, 7.377], ["M6", 57.080, 7.377], ["M6", 67.880, 7.377], ["M6", 78.680, 7.377], ["M6", 89.480, 7.377], ["M6", 100.280, 7.377], ["M6", 111.080, 7.377], ["M6", 121.880, 7.377], ["M6", 132.680, 7.377], ["M6", 143.480, 7.377], ["M6", 154.280, 7.377],
    ["M6", 3.080, 1.977], ["M6", 13.880, 1.977], ["M6", 24.680, 1.977], ["M6", 35.480, 1.977], ["M6", 46.280, 1.977], ["M6", 57.080, 1.977], ["M6", 67.880, 1.977], ["M6", 78.680, 1.977], ["M6", 89.480, 1.977], ["M6", 100.280, 1.977], ["M6", 111.080, 1.977], ["M6", 121.880, 1.977], ["M6", 132.680, 1.977], ["M6", 143.480, 1.977], ["M6", 154.280, 1.977]
]
sources.VSS = [
    ["M6", 3.080, 104.193], ["M6", 13.880, 104.193], ["M6", 24.680, 104.193], ["M6", 35.480, 104.193], ["M6", 46.280, 104.193], ["M6", 57.080, 104.193], ["M6", 67.880, 104.193], ["M6", 78.680, 104.193], ["M6", 89.480, 104.193], ["M6", 100.280, 104.193], ["M6", 111.080, 104.193], ["M6", 121.880, 104.193], ["M6", 132.680, 104.193], ["M6", 143.480, 104.193], ["M6", 154.280, 104.193],
    ["M6", 3.080, 98.793], ["M6", 13.880, 98.793], ["M6", 24.680, 98.793], ["M6", 35.480, 98.793], ["M6", 46.280, 98.793], ["M6", 57.080, 98.793], ["M6", 67.880, 98.793], ["M6", 78.680, 98.793], ["M6", 89.480, 98.793], ["M6", 100.280, 98.793], ["M6", 111.080, 98.793], ["M6", 121.880, 98.793], ["M6", 132.680, 98.793], ["M6", 143.480, 98.793], ["M6", 154.280, 98.793],
    ["M6", 3.080, 93.393], ["M6", 13.880, 93.393], ["M6", 24.680, 93.393], ["M6", 35.480, 93.393], ["M6", 46.280, 93.393], ["M6", 57.080, 93.393], ["M6", 67.880, 93.393], ["M6", 78.680, 93.393], ["M6", 89.480, 93.393], ["M6", 100.280, 93.393], ["M6", 111.080, 93.393], ["M6", 121.880, 93.393], ["M6", 132.680, 93.393], ["M6", 143.480, 93.393], ["M6", 154.280, 93.393],
    ["M6", 3.080, 87.993], ["M6", 13.880, 87.993], ["M6", 24.680, 87.993], ["M6", 35.480, 87.993], ["M6", 46.280, 87.993], ["M6", 57.080, 87.993], ["M6", 67.880, 87.993], ["M6", 78.680, 87.993], ["M6", 89.480, 87.993], ["M6", 100.280, 87.993], ["M6", 111.080, 87.993], ["M6", 121.880, 87.993], ["M6", 132.680, 87.993], ["M6", 143.480, 87.993], ["M6", 154.280, 87.993],
    ["M6", 3.080, 82.593], ["M6", 13.880, 82.593], ["M6", 24.680, 82.593], ["M6", 35.480, 82.593], ["M6", 46.280, 82.593], ["M6", 57.080, 82.593], ["M6", 67.880, 82.593], ["M6", 78.680, 82.593], ["M6", 89.480, 82.593], ["M6", 100.280, 82.593], ["M6", 111.080, 82.593], ["M6", 121.880, 82.593], ["M6", 132.680, 82.593], ["M6", 143.480, 82.593], ["M6", 154.280, 82.593],
    ["M6", 3.080, 77.193], ["M6", 13.880, 77.193], ["M6", 24.680, 77.193], ["M6", 35.480, 77.193], ["M6", 46.280, 77.193], ["M6", 57.080, 77.193], ["M6", 67.880, 77.193], ["M6", 78.680, 77.193], ["M6", 89.480, 77.193], ["M6", 100.280, 77.193], ["M6", 111.080, 77.193], ["M6", 121.880, 77.193], ["M6", 132.680, 77.193], ["M6", 143.480, 77.193], ["M6", 154.280, 77.193],
    ["M6", 3.080, 71.793], ["M6", 13.880, 71.793], ["M6", 24.680, 71.793], ["M6", 35.480, 71.793], ["M6", 46.280, 71.793], ["M6", 57.080, 71.793], ["M6", 67.880, 71.793], ["M6", 78.680, 71.793], ["M6", 89.480, 71.793], ["M6", 100.280, 71.793], ["M6", 111.080, 71.793], ["M6", 121.880, 71.793], ["M6", 132.680, 71.793], ["M6", 143.480, 71.793], ["M6", 154.280, 71.793],
    ["M6", 3.080, 66.393], ["M6", 13.880, 66.393], ["M6", 24.680, 66.393], ["M6", 35.480, 66.393], ["M6", 46.280, 66.393], ["M6", 57.080, 66.393], ["M6", 67.880, 66.393], ["M6", 78.680, 66.393], ["M6", 89.480, 66.393], ["M6", 100.280, 66.393], ["M6", 111.080, 66.393], ["M6", 121.880, 66.393], ["M6", 132.680, 66.393], ["M6", 143.480, 66.393], ["M6", 154.280, 66.393],
    ["M6", 3.080, 60.993], ["M6", 13.880, 60.993], ["M6", 24.680, 60.993], ["M6", 35.480, 60.993], ["M6", 46.280, 60.993], ["M6", 57.080, 60.993], ["M6", 67.880, 60.993], ["M6", 78.680, 60.993], ["M6", 89.480, 60.993], ["M6", 100.280, 60.993], ["M6", 111.080, 60.993], ["M6", 121.880, 60.993], ["M6", 132.680, 60.993], ["M6", 143.480, 60.993], ["M6", 154.280, 60.993],
    ["M6", 3.080, 55.593], ["M6", 13.880, 55.593], ["M6", 24.680, 55.593], ["M6", 35.480, 55.593], ["M6", 46.280, 55.593], ["M6", 57.080, 55.593], ["M6", 67.880, 55.593], ["M6", 78.680, 55.593], ["M6", 89.480, 55.593], ["M6", 100.280, 55.593], ["M6", 111.080, 55.593], ["M6", 121.880, 55.593], ["M6", 132.680, 55.593], ["M6", 143.480, 55.593], ["M6", 154.280, 55.593],
    ["M6", 3.080, 50.193], ["M6", 13.880, 50.193], ["M6", 24.680, 50.193], ["M6", 35.480, 50.193], ["M6", 46.280, 50.193], ["M6", 57.080, 50.193], ["M6", 67.880, 50.193], ["M6", 78.680, 50.193], ["M6", 89.480, 50.193], ["M6", 100.280, 50.193], ["M6", 111.080, 50.193], ["M6", 121.880, 50.193], ["M6", 132.680, 50.193], ["M6", 143.480, 50.193], ["M6", 154.280, 50.193],
    ["M6", 3.080, 44.793], ["M6", 13.880, 44.793], ["M6", 24.680, 44.793], ["M6", 35.480, 44.793], ["M6", 46.280, 44.793], ["M6", 57.080, 44.793], ["M6", 67.880, 44.793], ["M6", 78.680, 44.793], ["M6", 89.480, 44.793], ["M6", 100.280, 44.793], ["M6", 111.080, 44.793], ["M6", 121.880, 44.793], ["M6", 132.680, 44.793], ["M6", 143.480, 44.793], ["M6", 154.280, 44.793],
    ["M6", 3.080, 39.393], ["M6", 13.880, 39.393], ["M6", 24.680, 39.393], ["M6", 35.480, 39.393], ["M6", 46.280, 39.393], ["M6", 57.080, 39.393], ["M6", 67.880, 39.393], ["M6", 78.680, 39.393], ["M6", 89.480, 39.393], ["M6", 100.280, 39.393], ["M6", 111.080, 39.393], ["M6", 121.880, 39.393], ["M6", 132.680, 39.393], ["M6", 143.480, 39.393], ["M6", 154.280, 39.393],
    ["M6", 3.080, 33.993], ["M6", 13.880, 33.993], ["M6", 24.680, 33.993], ["M6", 35.480, 33.993], ["M6", 46.280, 33.993], ["M6", 57.080, 33.993], ["M6", 67.880, 33.993], ["M6", 78.680, 33.993], ["M6", 89.480, 33.993], ["M6", 100.280, 33.993], ["M6", 111.080, 33.993], ["M6", 121.880, 33.993], ["M6", 132.680, 33.993], ["M6", 143.480, 33.993], ["M6", 154.280, 33.993],
    ["M6", 3.080, 28.593], ["M6", 13.880, 28.593], ["M6", 24.680, 28.593], ["M6", 35.480, 28.593], ["M6", 46.280, 28.593], ["M6", 57.080, 28.593], ["M6", 67.880, 28.593], ["M6", 78.680, 28.593], ["M6", 89.480, 28.593], ["M6", 100.280, 28.593], ["M6", 111.080, 28.593], ["M6", 121.880, 28.593], ["M6", 132.680, 28.593], ["M6", 143.480, 28.593], ["M6", 154.280, 28.593],
    ["M6", 3.080, 23.193], ["M6", 13.880, 23.193], ["M6", 24.680, 23.193], ["M6", 35.480, 23.193], ["M6", 46.280, 23.193], ["M6", 57.080, 23.193], ["M6", 67.880, 23.193], ["M6", 78.680, 23.193], ["M6", 89.480, 23.193], ["M6", 100.280, 23.193], ["M6", 111.080, 23.193], ["M6", 121.880, 23.193], ["M6", 132.680, 23.193], ["M6", 143.480, 23.193], ["M6", 154.280, 23.193],
    ["M6", 3.080, 17.793], ["M6", 13.880, 17.793], ["M6", 24.680, 17.793], ["M6", 35.480, 17.793], ["M6", 46.280, 17.793], ["M6", 57.080, 17.793], ["M6", 67.880, 17.793], ["M6", 78.680, 17.793], ["M6", 89.480, 17.793], ["M6", 100.280, 17.793], ["M6", 111.080, 17.793], ["M6", 121.880, 17.793], ["M6", 132.680, 17.793], ["M6", 143.480, 17.793], ["M6", 154.280, 17.793],
    ["M6", 3.080, 12.393], ["M6", 13.880, 12.393], ["M6", 24.680, 12.393], ["M6", 35.480, 12.393], ["M6", 46.280, 12.393], ["M6", 57.080, 12.393], ["M6", 67.880, 12.393], ["M6", 78.680, 12.393], ["M6", 89.480, 12.393], ["M6", 100.280, 12.393], ["M6", 111.080, 12.393], ["M6", 121.880, 12.393], ["M6", 132.680, 12.393], ["M6", 143.480, 12.393], ["M6", 154.280, 12.393],
    ["M6", 3.080, 6.993], ["M6", 13.880, 6.993], ["M6", 24.680, 6.993], ["M6", 35.480, 6.993], ["M6", 46.280, 6.993], ["M6", 57.080, 6.993], ["M6", 67.880, 6.993], ["M6", 78.680, 6.993], ["M6", 89.480, 6.993], ["M6", 100.280, 6.993], ["M6", 111.080, 6.993], ["M6", 121.880, 6.993], ["M6", 132.680, 6.993], ["M6", 143.480, 6.993], ["M6", 154.280, 6.993],
    ["M6", 3.080, 1.593], ["M6", 13.880, 1.593], ["M6", 24.680, 1.593], ["M6", 35.480, 1.593], ["M6", 46.280, 1.593], ["M6", 57.080, 1.593], ["M6", 67.880, 1.593], ["M6", 78.680, 1.593], ["M6", 89.480, 1.593], ["M6", 100.280, 1.593], ["M6", 111.080, 1.593], ["M6", 121.880, 1.593], ["M6", 132.680, 1.593], ["M6", 143.480, 1.593], ["M6", 154.280, 1.593]
]
