# -----------------------------------------------------------------------------
# bad_settings.mk  Slice settings that miss the floorplan targets
# -----------------------------------------------------------------------------
export ASAP7_USE_VT          = SLVT LVT
export FLOORPLAN_UTILIZATION = 0.70
export FLOORPLAN_ASPECT      = 1.0
export MACRO_PLACE_HALO      = 0 0
export MACRO_ROWS_HALO_X     = 0
export MACRO_ROWS_HALO_Y     = 0
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4
export IO_PLACER_V           = M7
export SCAN_CHAINS           = 1
