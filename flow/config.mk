# Kinsale-SIC flow settings

DESIGN      := kinsale_chip
RTL_FILES   ?= $(sort $(wildcard rtl/*.sv))
THREADS     ?= 8

# synthesis
CLOCK_PERIOD_PS := 8680

# floorplan: planned cell area after scan, utilization and pad ring
PLAN_CELL_AREA_UM2 := 900000
CORE_UTILIZATION   := 0.53
CORE_ASPECT        := 1.05
MAX_ASPECT         := 1.2
SEAL_RING_UM       := 70
CORE_RING_GAP_UM   := 40

# macros
MACRO_HALO_UM      := 20
BANK_CHANNEL_UM    := 110

# routing
MIN_ROUTING_LAYER  := Metal2
MAX_ROUTING_LAYER  := Metal5

# scan
SCAN_CHAINS        := 8

export DESIGN RTL_FILES THREADS CLOCK_PERIOD_PS PLAN_CELL_AREA_UM2 CORE_UTILIZATION CORE_ASPECT MAX_ASPECT \
       SEAL_RING_UM CORE_RING_GAP_UM MACRO_HALO_UM BANK_CHANNEL_UM MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS
