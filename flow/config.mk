# DESIGN
export DESIGN_NAME = shad_rroi
export DESIGN_NICKNAME = shad_rroi
export PLATFORM = asap7

SHAD_RROI_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
export SHAD_RROI_SDC_DIR = $(abspath $(SHAD_RROI_FLOW)/constraints)
export SHAD_RROI_SCRIPTS = $(abspath $(SHAD_RROI_FLOW)/scripts)

# The scratch variant swaps the top for a stand-in that has the real ports and SRAM instances.
ifeq ($(FLOW_VARIANT),scratch)
export VERILOG_FILES = $(addprefix rtl/,shad_rroi_pkg.sv clock_gate.sv reset_sync.sv sync_2ff.sv \
                         sram_256x64.sv sram_128x64.sv) build/flow/scratch/shad_rroi_scratch.sv
else
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
endif
export SDC_FILE = $(SHAD_RROI_SDC_DIR)/shad_rroi_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# MACROS
SRAM_NAMES = fakeram_256x64 fakeram7_128x64
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# SYNTHESIS
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The IoU and decoder tables are constant ROMs (7,168 bits at most) that map to logic, not to memories.
export SYNTH_MEMORY_MAX_BITS = 8192

# FLOORPLAN
# The outline comes from the first synthesis of the full RTL (outline.mk, then frozen in flow/outline.mk).
ifneq ($(FLOW_VARIANT),scratch)
-include $(SHAD_RROI_FLOW)/outline.mk
endif
ifeq ($(DIE_AREA),)
-include $(WORK_HOME)/results/asap7/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/outline.mk
endif
export POST_FLOORPLAN_TCL = $(SHAD_RROI_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(SHAD_RROI_SCRIPTS)/io_placement.tcl
export PRE_IO_PLACEMENT_TCL = $(SHAD_RROI_SCRIPTS)/io_placement.tcl
export MACRO_PLACEMENT_TCL = $(SHAD_RROI_SCRIPTS)/floorplan.tcl
export TAPCELL_TCL = $(SHAD_RROI_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(SHAD_RROI_SCRIPTS)/pdn.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# Scan links that share a clock leaf sit 10 to 20 ps above zero hold slack before repair, so a 20 ps
# margin buffered about 6,300 of them. Routing and extraction moved the worst hold by 12 ps in the first
# pass, mostly on links across leaves; the ECO stage repairs what the smaller margin leaves.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# PLACEMENT
export PLACE_DENSITY = 0.55

# Repair after placement and after global routing works to 80% of the slew and capacitance limits, to
# leave room for the wire that detailed routing adds to long nets.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(SHAD_RROI_SCRIPTS)/supply_connect.tcl
export POST_RESIZE_TCL = $(SHAD_RROI_SCRIPTS)/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = $(SHAD_RROI_SCRIPTS)/supply_connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(SHAD_RROI_SCRIPTS)/supply_connect.tcl

# PARASITICS
# The platform's estimates, with clock wires as M5 and resistance on the M8 and M9 straps.
export LAYER_PARASITICS_FILE = $(SHAD_RROI_SCRIPTS)/parasitics.tcl

# CLOCK TREE
# cts_pre.tcl stitches the scan chains, puts clock gates beside their registers and takes the SRAM
# clock pins off the tree; cts_post.tcl hangs the SRAMs on the register tree, reads the SDC again on the
# built tree and repairs. The stock repair after the tree would time the port budgets on ideal clocks.
export PRE_CTS_TCL = $(SHAD_RROI_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(SHAD_RROI_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Leaves at most 20 um across. In the release run two leaves of u_sampler/u_arbiter/c_clk with 10 and 11
# registers spanned about 35 x 27 um on both sides of the west u_tile SRAM column; their clock wire, held
# to M4 to M7, detoured round the macro and reached 25.5 fF and 153 ps of slew at TT.
export CTS_CLUSTER_DIAMETER = 20
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(SHAD_RROI_SCRIPTS)/grt_pre.tcl
