# SYNTHESIS
export MAX_SLVT_PCT := 32
SYNTH_SETTINGS := MAX_SLVT_PCT

# FLOORPLAN
# Cells, taps and SRAMs fill UTILIZATION_PCT of the core at global placement. The outline is sized from
# the synthesized netlist with the scan flops, the growth to global placement and the taps' share of the
# core as measured on the 159.3 um outline (2,503.7 um2 of cells grew to 2,570.7, and taps took 153.1 of
# 29,801 um2).
export UTILIZATION_PCT := 53
export PLACEMENT_GROWTH_PCT := 2.7
export TAP_AREA_PCT := 0.51
export PLACE_SITE := asap7sc7p5t
export CORE_MARGIN := 1.08
export DIE_STEP_X := 1.728
export DIE_STEP_Y := 0.54

# SRAM row along the north edge, west to east: channels and SRAMs with their orientation. MX puts the
# pins west and R180 east, both with the clock pin at the south end. SRAMs take their roles from their
# instance names.
export SRAM_MASTER := fakeram_256x128
export SRAM_ROW := channel level1:MX level2:R180 channel level3:MX level4:R180 channel \
  level5:MX level6:R180 channel level7:MX leaf0:R180 channel leaf1:MX
export SRAM_CHANNEL := 7.5
export SRAM_HALO := 0.54
export SRAM_SNAP := 0.048
export CHANNEL_DENSITY_PCT := 30
export SRAM_ROLE_NAMES := level=u_level(\d)\. leaf=g_half\\?\[(\d)

export TAP_CELL := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE := 25

# Pins on the west edge in data-flow order: requests, write token, clock, write data, response,
# reset and scan. The band starts at 10 um and ends PIN_CLEARANCE below the SRAM row, or at 70 um.
export PIN_LAYER := M4
export PIN_BAND_BOTTOM := 10
export PIN_BAND_TOP_MAX := 70
export PIN_CLEARANCE := 2
export PIN_ORDER := req_valid req_key req_proto req_sport req_dport req_dir req_id \
  wr_valid wr_target wr_addr clk wr_data \
  rsp_valid rsp_action rsp_rule rsp_id parity_error rst_n \
  scan_en scan_in scan_out

FLOORPLAN_SETTINGS := UTILIZATION_PCT PLACEMENT_GROWTH_PCT TAP_AREA_PCT PLACE_SITE CORE_MARGIN DIE_STEP_X \
  DIE_STEP_Y SRAM_MASTER SRAM_ROW SRAM_CHANNEL SRAM_HALO SRAM_SNAP CHANNEL_DENSITY_PCT SRAM_ROLE_NAMES \
  TAP_CELL TAP_DISTANCE PIN_LAYER PIN_BAND_BOTTOM PIN_BAND_TOP_MAX PIN_CLEARANCE PIN_ORDER SIGNAL_LAYERS \
  CLOCK_LAYERS

# SCAN
# Chains by clock port, stitched by location. A chain never ends on the first stage of a synchronizer,
# whose register names end in stage1.
export SCAN_CHAINS := clk 8
export SCAN_SYNC_FIRST := (^|\.)stage1\b
export SCAN_BUFFER := BUFx2_ASAP7_75t_R
export SCAN_INVERTER := INVx2_ASAP7_75t_R
SCAN_SETTINGS := SCAN_CHAINS SCAN_SYNC_FIRST SCAN_BUFFER SCAN_INVERTER

# POWER GRID
# Supply pins on M6. M5 straps cross the SRAMs' M4 supply rails.
export PDN_M5 := 0.12 0.072 5.4 0.3
export PDN_M6 := 0.288 0.096 5.4 0.513
PDN_SETTINGS := PDN_M5 PDN_M6

# PLACEMENT
export SIGNAL_LAYERS := M2-M6
export CLOCK_LAYERS := M4-M6
export PLACE_DENSITY := 0.60
export PORT_BUFFER := BUFx2_ASAP7_75t_R
PLACE_SETTINGS := SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY PORT_BUFFER

# CLOCK TREE
# SLVT clock buffers: with RVT ones the tree took 345 ps at the slow corner, with SLVT 236 ps.
export SETUP_CORNER := SS
export HOLD_CORNER := FF
export CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_SL
export CTS_BUFFERS := BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
CTS_SETTINGS := SETUP_CORNER HOLD_CORNER CTS_ROOT_BUFFER CTS_BUFFERS

# SRAM clocks in ps and um: the lead on the registers that drive an SRAM, the first estimate of its
# buffer's delay, the farthest tap and the number of taps tried.
export SRAM_CLOCK_PIN := clk
export SRAM_CLOCK_BUFFER := BUFx4_ASAP7_75t_SL
export SRAM_CLOCK_LEAD := 30
export SRAM_CLOCK_BUFFER_DELAY := 55
export SRAM_CLOCK_REACH := 60
export SRAM_CLOCK_TRIES := 4
SRAM_CLOCK_SETTINGS := SRAM_CLOCK_PIN SRAM_CLOCK_BUFFER SRAM_CLOCK_LEAD SRAM_CLOCK_BUFFER_DELAY \
  SRAM_CLOCK_REACH SRAM_CLOCK_TRIES

# TIMING REPAIR
# The platform's dont-use list bars the delay cells, which hold repair needs. The write data of the
# SRAMs get their delay cells behind the write-data register, each cell counted at its fast-corner delay.
export SETUP_MARGIN := 0
export HOLD_MARGIN := 5
export HOLD_CELLS := HB*xp67_ASAP7_75t_*
export SRAM_WRITE_DATA_PINS := wd_in*
export WRITE_DATA_HOLD_CELL := HB1xp67_ASAP7_75t_R
export WRITE_DATA_HOLD_DELAY := 12
REPAIR_SETTINGS := SETUP_MARGIN HOLD_MARGIN HOLD_CELLS SRAM_WRITE_DATA_PINS WRITE_DATA_HOLD_CELL WRITE_DATA_HOLD_DELAY

# FILL
# A gap takes the filler of its neighbours' threshold voltage, so each one's are listed.
export FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
FILL_SETTINGS := FILL_CELLS TAP_CELL

# HOLD CELLS
# Hold repair names its cells hold*, and the write-data delay cells are named write_data_hold*. A delay
# cell counts whatever its name, since repair can turn a port buffer into one. Spares never count.
export HOLD_CELL_NAMES := ^(write_data_)?hold
export HOLD_DELAY_MASTERS := ^HB[0-9]
export HOLD_EXEMPT_NAMES := ^spare_
export MAX_HOLD_SHARE_PCT := 10
HOLD_SHARE_SETTINGS := HOLD_CELL_NAMES HOLD_DELAY_MASTERS HOLD_EXEMPT_NAMES MAX_HOLD_SHARE_PCT
