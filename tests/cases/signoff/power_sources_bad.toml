# -----------------------------------------------------------------------------
# power_sources_bad.toml  Bump table with a moved and a missing point
# -----------------------------------------------------------------------------
[power]
sources.VDD = [
    ["M9", 16.392, 7.995],
    ["M9", 16.392, 12.000]
]
sources.VSS = [
    ["M9", 8.392, 57.995]
]
