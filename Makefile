# ============================================================================
# Makefile : synthesis, layout, sign-off and tests of both levels
# ============================================================================

include tools/tools.mk
include tools/breakdown.mk

THREADS ?= 4
BUILD   := build
PYTHON  := python3

export FLOW_THREADS := $(THREADS)

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_1P  := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_2P  := RM_IHPSG13_2P_512x32_c2_bm_bist

TECH_LEF  := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF  := $(PLATFORM)/lef/sg13g2_stdcell.lef
CELL_LIB  := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LEFS := $(SRAM_KIT)/lef/$(SRAM_1P).lef $(SRAM_KIT)/lef/$(SRAM_2P).lef
SRAM_LIBS := $(SRAM_KIT)/lib/$(SRAM_1P)_slow_1p08V_125C.lib $(SRAM_KIT)/lib/$(SRAM_2P)_slow_1p08V_125C.lib

# Layouts for the GDS, read where they lie; the SRAMs' bit-cell kit holds
# empty placeholder cells.
LAYOUT_TECH := $(PLATFORM)/sg13g2.lyt
CELL_GDS    := $(PLATFORM)/gds/sg13g2_stdcell.gds
SRAM_GDS    := $(SRAM_KIT)/gds/$(SRAM_1P).gds $(SRAM_KIT)/gds/$(SRAM_2P).gds
GDS_EMPTY   := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Synthesis maps to plain flops (the layout swaps in scan flops) and keeps the
# instantiated clock gates; latches, three-state drivers and physical cells
# are barred.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
	sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* \
	sg13g2_antennanp sg13g2_fill* sg13g2_decap*

# ----------------------------------------------------------------------------
# Sources, by the design descriptions of the sign-off
# ----------------------------------------------------------------------------
design_files  = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
design_clocks = $(shell $(PYTHON) -c 'import json; print(" ".join(c["port"] for c in json.load(open("designs/$(1).json"))["clocks"]))')

PART_RTL := $(call design_files,fie_part)
TOP_RTL  := $(call design_files,fie_top)

PART := $(BUILD)/fie_part
TOP  := $(BUILD)/fie_top

# Every stage of the top times the partitions by their views, so each stamps
# their content: a stage whose own input is unchanged runs again when the
# partition's timing does.
PART_VIEWS = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(PART)/views/fie_part_$(corner).lib $(PART)/views/fie_part_$(corner).arrival)

# The equivalence checks compare functional mode: scan and test mode are held
# off, and the scan outputs, which the RTL ties low, are not compared.
SCAN_HOLD    := scan_en=0 test_mode=0
SCAN_OUTPUTS := scan_out

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage runs again only when the checksum of its inputs (and of its own
# command) changes; the stamp file is rewritten only then.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)' | md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

LAYOUT_COMMON := tools/tools.mk $(FLOW_LAYOUT_HOOKS) flow/common/kit.tcl flow/common/setup.tcl flow/common/scan.tcl flow/common/fences.tcl flow/common/trees.tcl

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
$(PART)/synth.sum: FORCE
	$(call stamp,$(PART_RTL) constraints/fie_part/func.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_DONT_USE))

$(PART)/synth.v: $(PART)/synth.sum
	$(call synthesize,fie_part,$(PART_RTL),constraints/fie_part/func.sdc,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),$(CELL_LIB) $(SRAM_LIBS),,$@) > $(PART)/synth.log 2>&1 || { tail -20 $(PART)/synth.log; exit 1; }

$(PART)/floorplan.sum: $(PART)/synth.v FORCE
	$(call stamp,$< $(LAYOUT_COMMON) flow/fie_part/setup.tcl flow/fie_part/floorplan.tcl constraints/fie_part/func.sdc,)

$(PART)/floorplan.odb: $(PART)/floorplan.sum
	FLOW_DESIGN=fie_part $(PNR) flow/fie_part/floorplan.tcl > $(PART)/floorplan.log 2>&1 || { tail -20 $(PART)/floorplan.log; exit 1; }

$(PART)/place.sum: $(PART)/floorplan.odb FORCE
	$(call stamp,$< $(LAYOUT_COMMON) flow/common/place.tcl flow/fie_part/setup.tcl constraints/fie_part/func.sdc,)

$(PART)/place.odb: $(PART)/place.sum
	FLOW_DESIGN=fie_part $(PNR) flow/common/place.tcl > $(PART)/place.log 2>&1 || { tail -20 $(PART)/place.log; exit 1; }

$(PART)/place.png: $(PART)/place.odb
	FLOW_DESIGN=fie_part FLOW_STAGE=place $(VIEWER) flow/common/picture.tcl > $(PART)/picture.log 2>&1

$(PART)/clock.sum: $(PART)/place.odb FORCE
	$(call stamp,$< $(LAYOUT_COMMON) flow/common/clock.tcl flow/fie_part/setup.tcl flow/fie_part/clock.tcl constraints/fie_part/func.sdc,)

$(PART)/clock.odb: $(PART)/clock.sum
	FLOW_DESIGN=fie_part $(PNR) flow/fie_part/clock.tcl > $(PART)/clock.log 2>&1 || { tail -20 $(PART)/clock.log; exit 1; }

$(PART)/eco.sum: $(PART)/clock.odb FORCE
	$(call stamp,$< $(LAYOUT_COMMON) flow/common/eco.tcl flow/fie_part/setup.tcl flow/fie_part/eco.tcl constraints/fie_part/func.sdc,)

$(PART)/eco.odb: $(PART)/eco.sum
	FLOW_DESIGN=fie_part $(PNR) flow/fie_part/eco.tcl > $(PART)/eco.log 2>&1 || { tail -20 $(PART)/eco.log; exit 1; }

# The last stage's netlist, proved equal to the RTL with the SRAMs compared
# at their pins.
$(PART)/eco.v: $(PART)/eco.odb flow/common/netlist.tcl
	FLOW_DESIGN=fie_part FLOW_STAGE=eco $(PNR) flow/common/netlist.tcl > $(PART)/netlist.log 2>&1 || { tail -20 $(PART)/netlist.log; exit 1; }

$(PART)/equiv.sum: $(PART)/eco.v FORCE
	$(call stamp,$< $(PART)/synth.v $(PART_RTL) designs/fie_part.json $(EQUIV_SCRIPT) tools/tools.mk,$(SCAN_HOLD) $(SCAN_OUTPUTS))

$(PART)/equiv.txt: $(PART)/equiv.sum
	$(call prove_equal,fie_part,$(PART_RTL),$(CELL_LIB) $(SRAM_LIBS),,$(call design_clocks,fie_part),$(PART)/eco.v,$(PART)/synth.stages,$(PART)/equiv,$@)

# The routed netlist (stage 'final', its logic alone) is proved equal to the
# RTL alike.
$(PART)/final.logic.v: $(PART)/final.odb flow/common/netlist.tcl
	FLOW_DESIGN=fie_part FLOW_STAGE=final FLOW_LOGIC=1 $(PNR) flow/common/netlist.tcl > $(PART)/final_logic.log 2>&1 || { tail -20 $(PART)/final_logic.log; exit 1; }

$(PART)/equiv_final.sum: $(PART)/final.logic.v FORCE
	$(call stamp,$< $(PART)/synth.v $(PART_RTL) designs/fie_part.json $(EQUIV_SCRIPT) tools/tools.mk,$(SCAN_HOLD) $(SCAN_OUTPUTS))

$(PART)/equiv_final.txt: $(PART)/equiv_final.sum
	$(call prove_equal,fie_part,$(PART_RTL),$(CELL_LIB) $(SRAM_LIBS),,$(call design_clocks,fie_part),$(PART)/final.logic.v,$(PART)/synth.stages,$(PART)/equiv_final,$@)

# The check of the check: the routed netlist with its first two-input NAND
# made a NOR must fail.
$(PART)/final.logic_bad.v: $(PART)/final.logic.v
	awk '!done && / sg13g2_nand2_1 / { sub(/ sg13g2_nand2_1 /, " sg13g2_nor2_1 "); done = 1 } { print }' $< > $@
	grep -q ' sg13g2_nor2_1 ' $@

$(PART)/equiv_final_bad.txt: $(PART)/final.logic_bad.v $(PART)/equiv_final.txt
	@if $(call prove_equal,fie_part,$(PART_RTL),$(CELL_LIB) $(SRAM_LIBS),,$(call design_clocks,fie_part),$(PART)/final.logic_bad.v,$(PART)/synth.stages,$(PART)/equiv_final_bad,$(PART)/equiv_final_bad.result) > $(PART)/equiv_final_bad.log 2>&1; then \
	  echo "eq-part-final: FAIL, the netlist with a NAND made a NOR was proved equal"; exit 1; \
	elif grep -q '^equivalence fie_part: not equivalent$$' $(PART)/equiv_final_bad.log; then \
	  echo "eq-part-final: the netlist with a NAND made a NOR failed, as it must" | tee $@; \
	else echo "eq-part-final: FAIL, the bad netlist's run failed for another reason"; tail -5 $(PART)/equiv_final_bad.log; exit 1; fi

$(PART)/route.sum: $(PART)/eco.odb FORCE
	$(call stamp,$< $(LAYOUT_COMMON) flow/common/route.tcl flow/common/tracks.tcl flow/fie_part/setup.tcl constraints/fie_part/func.sdc,$(ROUTE))

$(PART)/route.odb: $(PART)/route.sum
	FLOW_DESIGN=fie_part FLOW_THREADS=$(ROUTE_THREADS) $(ROUTE) flow/common/route.tcl > $(PART)/route.log 2>&1 || { tail -20 $(PART)/route.log; exit 1; }

# The repairs on extracted wires (flow/common/eco_route.tcl), a session a
# mode: functional setup and hold (stage 'route_func'), shift-mode hold,
# then functional setup alone on what the shift-mode round changed; the
# stage 'final' gives the GDS, the views, the routed netlist and sign-off's
# DEF.
$(PART)/final.sum: $(PART)/route.odb FORCE
	$(call stamp,$< $(LAYOUT_COMMON) flow/fie_part/setup.tcl flow/common/eco_route.tcl constraints/fie_part/func.sdc constraints/fie_part/shift.sdc,$(ROUTE))

$(PART)/final.odb: $(PART)/final.sum
	FLOW_DESIGN=fie_part FLOW_ECO_MODE=func FLOW_THREADS=$(ROUTE_THREADS) $(ROUTE) flow/common/eco_route.tcl > $(PART)/route_func.log 2>&1 || { tail -20 $(PART)/route_func.log; exit 1; }
	FLOW_DESIGN=fie_part FLOW_ECO_MODE=shift FLOW_THREADS=$(ROUTE_THREADS) $(ROUTE) flow/common/eco_route.tcl > $(PART)/final.log 2>&1 || { tail -20 $(PART)/final.log; exit 1; }
	FLOW_DESIGN=fie_part FLOW_ECO_MODE=setup FLOW_THREADS=$(ROUTE_THREADS) $(ROUTE) flow/common/eco_route.tcl > $(PART)/final_setup.log 2>&1 || { tail -20 $(PART)/final_setup.log; exit 1; }

# The layout gate's figures of each routed database (route, route_func and
# final), read after the stage has saved it: worst setup and hold slack of
# each mode on the flow's extraction, the router's violations and the
# unrouted nets (flow/common/gate_figures.tcl), a session a mode. The
# recipe of final.odb writes route_func.odb too.
GATE_FIGURES := flow/common/gate_figures.tcl $(LAYOUT_COMMON)

# $(call gate_figures,LEVEL): writes $@, build/LEVEL/STAGE.gate.txt
gate_figures = stage=$(basename $(basename $(@F))); rm -f $@; \
	for mode in func shift; do \
	  FLOW_DESIGN=$(1) FLOW_STAGE=$$stage FLOW_MODE=$$mode FLOW_REPORT=$(@D)/$$stage.gate.$$mode.txt \
	    $(PNR) flow/common/gate_figures.tcl > $(@D)/$$stage.gate.$$mode.log 2>&1 || { tail -20 $(@D)/$$stage.gate.$$mode.log; exit 1; }; \
	done; \
	{ echo "\# $(@F): written by flow/common/gate_figures.tcl from $(@D)/$$stage.odb"; \
	  cat $(@D)/$$stage.gate.func.txt $(@D)/$$stage.gate.shift.txt; } > $@

$(PART)/route.gate.txt: $(PART)/route.odb $(GATE_FIGURES)
	@$(call gate_figures,fie_part)

$(PART)/route_func.gate.txt $(PART)/final.gate.txt: $(PART)/final.odb $(GATE_FIGURES)
	@$(call gate_figures,fie_part)

# The stream, then metal fill (flow/common/fill.py). The partition fills
# Metal1 to TopMetal1, and Metal5 and TopMetal1 over its SRAMs, which hold
# Metal1 to Metal4 of their own. TopMetal2 is the top's: its straps cross
# the partition there, and the top fills round them.
PART_FILL := --layers "Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1" --skip-cells "$(SRAM_1P) $(SRAM_2P)" --skip-above Metal4

$(PART)/gds.sum: $(PART)/final.odb FORCE
	$(call stamp,$(PART)/final.def flow/common/gds.py flow/common/fill.py tools/tools.mk,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(CELL_GDS) $(SRAM_GDS) $(PART_FILL))

$(PART)/final.gds: $(PART)/gds.sum
	$(call stream_gds,fie_part,$(PART)/final.def,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),$(CELL_GDS) $(SRAM_GDS),$(LAYOUT_TECH),$(GDS_EMPTY),$(PART)/stream.gds) > $(PART)/gds.log 2>&1 || { tail -20 $(PART)/gds.log; exit 1; }
	$(FILL) --gds $(PART)/stream.gds --top fie_part $(PART_FILL) --report $(PART)/fill.txt --out $@ >> $(PART)/gds.log 2>&1 || { tail -20 $(PART)/gds.log; exit 1; }
	rm $(PART)/stream.gds

# The top reads the partition's latency from these views, so they come from
# the routed layout with its extracted wires, one corner a session: with
# several corners loaded, the fast view would take the slow clock-to-output.
$(PART)/views.sum: $(PART)/final.odb FORCE
	$(call stamp,$< $(LAYOUT_COMMON) flow/common/views.tcl flow/fie_part/setup.tcl constraints/fie_part/func.sdc,)

$(PART)/views/fie_part.lef: $(PART)/views.sum
	@mkdir -p $(@D)
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  FLOW_DESIGN=fie_part FLOW_STAGE=final FLOW_CORNER=$$corner \
	    $(PNR) flow/common/views.tcl > $(PART)/views/$$corner.log 2>&1 || { tail -20 $(PART)/views/$$corner.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The partition is a black box here; the layout reads its abstract.
$(TOP)/synth.sum: FORCE
	$(call stamp,$(TOP_RTL) constraints/fie_top/func.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_DONT_USE))

$(TOP)/synth.v: $(TOP)/synth.sum
	$(call synthesize,fie_top,$(TOP_RTL),constraints/fie_top/func.sdc,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),$(CELL_LIB) $(SRAM_LIBS),fie_part,$@) > $(TOP)/synth.log 2>&1 || { tail -20 $(TOP)/synth.log; exit 1; }

$(TOP)/floorplan.sum: $(TOP)/synth.v $(PART)/views/fie_part.lef FORCE
	$(call stamp,$< $(PART)/views/*.lef $(PART)/views/*.lib $(PART)/views/*.arrival $(LAYOUT_COMMON) flow/fie_top/setup.tcl flow/fie_top/floorplan.tcl constraints/fie_top/func.sdc constraints/fie_top/shift.sdc constraints/fie_part/func.sdc constraints/fie_part/shift.sdc,)

$(TOP)/floorplan.odb: $(TOP)/floorplan.sum
	FLOW_DESIGN=fie_top $(PNR) flow/fie_top/floorplan.tcl > $(TOP)/floorplan.log 2>&1 || { tail -20 $(TOP)/floorplan.log; exit 1; }

$(TOP)/place.sum: $(TOP)/floorplan.odb FORCE
	$(call stamp,$< $(PART_VIEWS) $(LAYOUT_COMMON) flow/common/place.tcl flow/fie_top/setup.tcl constraints/fie_top/func.sdc,)

$(TOP)/place.odb: $(TOP)/place.sum
	FLOW_DESIGN=fie_top $(PNR) flow/common/place.tcl > $(TOP)/place.log 2>&1 || { tail -20 $(TOP)/place.log; exit 1; }

$(TOP)/clock.sum: $(TOP)/place.odb FORCE
	$(call stamp,$< $(PART_VIEWS) $(LAYOUT_COMMON) flow/common/clock.tcl flow/fie_top/setup.tcl flow/fie_top/clock.tcl constraints/fie_top/func.sdc,)

$(TOP)/clock.odb: $(TOP)/clock.sum
	FLOW_DESIGN=fie_top $(PNR) flow/fie_top/clock.tcl > $(TOP)/clock.log 2>&1 || { tail -20 $(TOP)/clock.log; exit 1; }

# The repair round of functional mode, then the hold repair of shift mode in
# a session of its own, with the shift constraints alone.
$(TOP)/eco.sum: $(TOP)/clock.odb FORCE
	$(call stamp,$< $(PART_VIEWS) $(LAYOUT_COMMON) flow/common/eco.tcl flow/fie_top/setup.tcl flow/fie_top/eco.tcl flow/fie_top/eco_shift.tcl constraints/fie_top/func.sdc constraints/fie_top/shift.sdc,)

$(TOP)/eco.odb: $(TOP)/eco.sum
	FLOW_DESIGN=fie_top $(PNR) flow/fie_top/eco.tcl > $(TOP)/eco.log 2>&1 || { tail -20 $(TOP)/eco.log; exit 1; }
	FLOW_DESIGN=fie_top $(PNR) flow/fie_top/eco_shift.tcl > $(TOP)/eco_shift.log 2>&1 || { tail -20 $(TOP)/eco_shift.log; exit 1; }

# The last stage's netlist, proved equal to the RTL with each partition a
# black box compared at its pins.
$(TOP)/eco.v: $(TOP)/eco.odb flow/common/netlist.tcl
	FLOW_DESIGN=fie_top FLOW_STAGE=eco $(PNR) flow/common/netlist.tcl > $(TOP)/netlist.log 2>&1 || { tail -20 $(TOP)/netlist.log; exit 1; }

$(TOP)/equiv.sum: $(TOP)/eco.v FORCE
	$(call stamp,$< $(TOP)/synth.v $(TOP_RTL) designs/fie_top.json $(EQUIV_SCRIPT) tools/tools.mk,$(SCAN_HOLD) $(SCAN_OUTPUTS))

$(TOP)/equiv.txt: $(TOP)/equiv.sum
	$(call prove_equal,fie_top,$(TOP_RTL),$(CELL_LIB) $(SRAM_LIBS),fie_part,$(call design_clocks,fie_top),$(TOP)/eco.v,$(TOP)/synth.stages,$(TOP)/equiv,$@)

$(TOP)/final.logic.v: $(TOP)/final.odb flow/common/netlist.tcl
	FLOW_DESIGN=fie_top FLOW_STAGE=final FLOW_LOGIC=1 $(PNR) flow/common/netlist.tcl > $(TOP)/final_logic.log 2>&1 || { tail -20 $(TOP)/final_logic.log; exit 1; }

$(TOP)/equiv_final.sum: $(TOP)/final.logic.v FORCE
	$(call stamp,$< $(TOP)/synth.v $(TOP_RTL) designs/fie_top.json $(EQUIV_SCRIPT) tools/tools.mk,$(SCAN_HOLD) $(SCAN_OUTPUTS))

$(TOP)/equiv_final.txt: $(TOP)/equiv_final.sum
	$(call prove_equal,fie_top,$(TOP_RTL),$(CELL_LIB) $(SRAM_LIBS),fie_part,$(call design_clocks,fie_top),$(TOP)/final.logic.v,$(TOP)/synth.stages,$(TOP)/equiv_final,$@)

$(TOP)/route.sum: $(TOP)/eco.odb FORCE
	$(call stamp,$< $(PART_VIEWS) $(LAYOUT_COMMON) flow/common/route.tcl flow/common/tracks.tcl flow/fie_top/setup.tcl constraints/fie_top/func.sdc,$(ROUTE))

$(TOP)/route.odb: $(TOP)/route.sum
	FLOW_DESIGN=fie_top FLOW_THREADS=$(ROUTE_THREADS) $(ROUTE) flow/common/route.tcl > $(TOP)/route.log 2>&1 || { tail -20 $(TOP)/route.log; exit 1; }

# The repairs on extracted wires, as the partition's: functional setup and
# hold, shift-mode hold in a session of its own with the shift constraints
# alone, then functional setup alone; the stage 'final' gives the GDS, the
# routed netlist and sign-off's DEF.
$(TOP)/final.sum: $(TOP)/route.odb FORCE
	$(call stamp,$< $(PART_VIEWS) $(LAYOUT_COMMON) flow/fie_top/setup.tcl flow/common/eco_route.tcl constraints/fie_top/func.sdc constraints/fie_top/shift.sdc,$(ROUTE))

$(TOP)/final.odb: $(TOP)/final.sum
	FLOW_DESIGN=fie_top FLOW_ECO_MODE=func FLOW_THREADS=$(ROUTE_THREADS) $(ROUTE) flow/common/eco_route.tcl > $(TOP)/route_func.log 2>&1 || { tail -20 $(TOP)/route_func.log; exit 1; }
	FLOW_DESIGN=fie_top FLOW_ECO_MODE=shift FLOW_THREADS=$(ROUTE_THREADS) $(ROUTE) flow/common/eco_route.tcl > $(TOP)/final.log 2>&1 || { tail -20 $(TOP)/final.log; exit 1; }
	FLOW_DESIGN=fie_top FLOW_ECO_MODE=setup FLOW_THREADS=$(ROUTE_THREADS) $(ROUTE) flow/common/eco_route.tcl > $(TOP)/final_setup.log 2>&1 || { tail -20 $(TOP)/final_setup.log; exit 1; }

$(TOP)/route.gate.txt: $(TOP)/route.odb $(PART_VIEWS) $(GATE_FIGURES)
	@$(call gate_figures,fie_top)

$(TOP)/route_func.gate.txt $(TOP)/final.gate.txt: $(TOP)/final.odb $(PART_VIEWS) $(GATE_FIGURES)
	@$(call gate_figures,fie_top)

# The partition's GDS brings its SRAMs and its own copies of the kit's cells.
# The top fills Metal1 to TopMetal1 round the partitions, which bring their
# own, and TopMetal2 over the whole die; the keep-out at the north-east
# corner holds no fill at all.
TOP_FILL := --layers "Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2" --blocks fie_part --blocks-open TopMetal2 \
	--keep-out north-east:300

$(TOP)/gds.sum: $(TOP)/final.odb $(PART)/final.gds FORCE
	$(call stamp,$(TOP)/final.def $(PART)/final.gds flow/common/gds.py flow/common/fill.py tools/tools.mk,$(TECH_LEF) $(CELL_LEF) $(CELL_GDS) $(TOP_FILL))

$(TOP)/final.gds: $(TOP)/gds.sum
	$(call stream_gds,fie_top,$(TOP)/final.def,$(TECH_LEF) $(CELL_LEF) $(PART)/views/fie_part.lef,$(CELL_GDS) $(PART)/final.gds,$(LAYOUT_TECH),$(GDS_EMPTY),$(TOP)/stream.gds) > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }
	$(FILL) --gds $(TOP)/stream.gds --top fie_top $(TOP_FILL) --report $(TOP)/fill.txt --out $@ >> $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }
	rm $(TOP)/stream.gds

$(TOP)/place.png: $(TOP)/place.odb
	FLOW_DESIGN=fie_top FLOW_STAGE=place $(VIEWER) flow/common/picture.tcl > $(TOP)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Stage targets
# ----------------------------------------------------------------------------
.PHONY: synth-part synth-top floorplan-part floorplan-top place-part place-top clock-part clock-top \
	eco-part eco-top views-part route-part final-part route-top final-top gds-part gds-top cells

synth-part:     $(PART)/synth.v
synth-top:      $(TOP)/synth.v
floorplan-part: $(PART)/floorplan.odb
floorplan-top:  $(TOP)/floorplan.odb
place-part:     $(PART)/place.odb $(PART)/place.png
place-top:      $(TOP)/place.odb $(TOP)/place.png
clock-part:     $(PART)/clock.odb
clock-top:      $(TOP)/clock.odb
eco-part:       $(PART)/eco.odb
eco-top:        $(TOP)/eco.odb
views-part:     $(PART)/views/fie_part.lef
route-part:     $(PART)/route.odb $(PART)/route.gate.txt
route-top:      $(TOP)/route.odb $(TOP)/route.gate.txt
final-top:      $(TOP)/final.odb $(TOP)/route_func.gate.txt $(TOP)/final.gate.txt
final-part:     $(PART)/final.odb $(PART)/route_func.gate.txt $(PART)/final.gate.txt
gds-part:       $(PART)/final.gds
gds-top:        $(TOP)/final.gds

# standard cells of each level (macros and partitions apart), and the whole
# engine as four partitions and the top
count_cells = awk '/^ *sg13g2_/ { n++ } END { print n + 0 }' $(1)

cells: $(PART)/synth.v $(TOP)/synth.v
	@part=$$($(call count_cells,$(PART)/synth.v)); top=$$($(call count_cells,$(TOP)/synth.v)); \
	  printf 'fie_part %d\nfie_top  %d\nall      %d\n' $$part $$top $$((4 * part + top)) | tee $(BUILD)/cells.txt

# ----------------------------------------------------------------------------
# Breakdown by unit
# ----------------------------------------------------------------------------
# Cells, area and flops of each module instance of both levels, from a second
# synthesis that keeps the instances, beside a flat one of the same settings,
# at the SPC that SPC sets through the define FIE_SPC:
# make breakdown SPC=1 writes runs/breakdown_spc1.txt.
SPC       ?= 2
BREAKDOWN := $(BUILD)/breakdown/spc$(SPC)
PART_SYNTH_INPUTS := $(PART_RTL) constraints/fie_part/func.sdc $(SYNTH_SCRIPT) tools/tools.mk tools/breakdown.mk
TOP_SYNTH_INPUTS  := $(TOP_RTL) constraints/fie_top/func.sdc $(SYNTH_SCRIPT) tools/tools.mk tools/breakdown.mk

$(BREAKDOWN)/fie_part/flat.v: $(PART_SYNTH_INPUTS)
	@mkdir -p $(@D)
	$(call synthesize_defined,fie_part,$(PART_RTL),constraints/fie_part/func.sdc,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),$(CELL_LIB) $(SRAM_LIBS),,$@,FIE_SPC=$(SPC)) > $(@D)/flat.log 2>&1 || { tail -20 $(@D)/flat.log; exit 1; }

$(BREAKDOWN)/fie_part/kept.v: $(PART_SYNTH_INPUTS)
	@mkdir -p $(@D)
	$(call synthesize_units,fie_part,$(PART_RTL),constraints/fie_part/func.sdc,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),$(CELL_LIB) $(SRAM_LIBS),,$@,FIE_SPC=$(SPC)) > $(@D)/kept.log 2>&1 || { tail -20 $(@D)/kept.log; exit 1; }

$(BREAKDOWN)/fie_top/flat.v: $(TOP_SYNTH_INPUTS)
	@mkdir -p $(@D)
	$(call synthesize_defined,fie_top,$(TOP_RTL),constraints/fie_top/func.sdc,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),$(CELL_LIB) $(SRAM_LIBS),fie_part,$@,FIE_SPC=$(SPC)) > $(@D)/flat.log 2>&1 || { tail -20 $(@D)/flat.log; exit 1; }

$(BREAKDOWN)/fie_top/kept.v: $(TOP_SYNTH_INPUTS)
	@mkdir -p $(@D)
	$(call synthesize_units,fie_top,$(TOP_RTL),constraints/fie_top/func.sdc,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),$(CELL_LIB) $(SRAM_LIBS),fie_part,$@,FIE_SPC=$(SPC)) > $(@D)/kept.log 2>&1 || { tail -20 $(@D)/kept.log; exit 1; }

.PHONY: breakdown
breakdown: runs/breakdown_spc$(SPC).txt

runs/breakdown_spc$(SPC).txt: $(foreach level,fie_part fie_top,$(BREAKDOWN)/$(level)/flat.v $(BREAKDOWN)/$(level)/kept.v) flow/common/breakdown.py
	@mkdir -p runs
	$(PYTHON) flow/common/breakdown.py --spc $(SPC) --level fie_part $(BREAKDOWN)/fie_part \
	  --level fie_top $(BREAKDOWN)/fie_top --macro $(SRAM_1P) $(SRAM_2P) --box fie_part \
	  --header 'breakdown_spc$(SPC).txt: generated by make breakdown SPC=$(SPC) (flow/common/breakdown.py on $(BREAKDOWN))\nfrom tools/synth.tcl at FIE_SPC=$(SPC): flat.v as the flow builds it, kept.v with each module instance kept' \
	  --out $@
	@cat $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
.PHONY: lock early-part early-top eq-part eq-top eq-part-final eq-top-final signoff

lock:
	$(SIGNOFF) lock

early-part: $(PART)/place.odb
	$(SIGNOFF) run signoff/fie_part.toml --early $(PART)/place.def

early-top: $(TOP)/place.odb
	$(SIGNOFF) run signoff/fie_top.toml --early $(TOP)/place.def

eq-part: $(PART)/equiv.txt
eq-top:  $(TOP)/equiv.txt
eq-part-final: $(PART)/equiv_final.txt $(PART)/equiv_final_bad.txt
eq-top-final:  $(TOP)/equiv_final.txt

# The whole sign-off of both levels on the base flow's layouts that make
# builds, then the crosstalk ECO on them (eco/eco.mk): the sign-off of both
# levels' ECO layouts and the project's own checks of what sign-off does not
# measure, on the ECO's layouts: flat timing across both levels (on
# sign-off's parasitics), the insertion delay, the scan flush of every
# chain, the middle band's load, the routed fills, the GDS's outline and
# keep-out, the fill's timing, equivalence of the routed netlists, the
# four-state reset check, the glitch measure and the layout tool's own
# estimate. Every step runs, and the target fails at the end if any failed.
# A level whose only failures stand in signoff/pending ends SIGNOFF OPEN,
# which exits 0.
SIGNOFF_CORES ?= 10
SIGNOFF_FLAGS ?=
OWN_CHECKS := flat-timing insertion-delay scan-flush-part scan-flush-top band-load check-final keep-out-gds outline-gds fill-timing eq-part-final eq-top-final
signoff: $(PART)/final.gds $(PART)/views/fie_part.lef $(PART)/final.v $(TOP)/final.gds $(TOP)/final.v
	@status=0; \
	$(SIGNOFF) run signoff/fie_part.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/fie_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory xtalk-signoff || status=1; \
	$(MAKE) --no-print-directory xtalk-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Routed netlists
# ----------------------------------------------------------------------------
$(PART)/final.v: $(PART)/final.odb flow/common/netlist.tcl
	FLOW_DESIGN=fie_part FLOW_STAGE=final $(PNR) flow/common/netlist.tcl > $(PART)/final_netlist.log 2>&1 || { tail -20 $(PART)/route_netlist.log; exit 1; }

$(TOP)/final.v: $(TOP)/final.odb flow/common/netlist.tcl
	FLOW_DESIGN=fie_top FLOW_STAGE=final $(PNR) flow/common/netlist.tcl > $(TOP)/final_netlist.log 2>&1 || { tail -20 $(TOP)/final_netlist.log; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The engine's views from the top's stage 'final': its abstract and its
# netlists with the physical cells and without, written together.
$(TOP)/handoff.sum: $(TOP)/final.odb FORCE
	$(call stamp,$< $(LAYOUT_COMMON) flow/common/handoff.tcl flow/fie_top/setup.tcl,)

$(TOP)/handoff/fie_top.lef: $(TOP)/handoff.sum
	FLOW_DESIGN=fie_top FLOW_STAGE=final $(PNR) flow/common/handoff.tcl > $(TOP)/handoff.log 2>&1 || { tail -20 $(TOP)/handoff.log; exit 1; }

# The engine's extracted parasitics, one corner a session.
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SPEFS   := $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/final.extract.$(corner).spef)

$(TOP)/parasitics.sum: $(TOP)/final.odb FORCE
	$(call stamp,$< $(LAYOUT_COMMON) flow/common/parasitics.tcl flow/fie_top/setup.tcl constraints/fie_top/func.sdc,)

$(TOP)/final.extract.%.spef: $(TOP)/parasitics.sum
	FLOW_DESIGN=fie_top FLOW_STAGE=final FLOW_PARASITICS=extract FLOW_CORNER=$* $(PNR) flow/common/parasitics.tcl > $(TOP)/final.extract.$*.log 2>&1 || { tail -20 $(TOP)/final.extract.$*.log; exit 1; }

# Both levels' views, the constraints of each mode and the budget record,
# copied into build/handoff with a list of their sizes and MD5 sums; the
# target fails on an empty file or a physical cell in the engine's netlist.
HANDOFF        := $(BUILD)/handoff
HANDOFF_TOP    := $(TOP)/final.gds $(TOP)/handoff/fie_top.lef $(TOP)/handoff/fie_top.v $(TOP)/handoff/fie_top.physical.v \
	$(HANDOFF_SPEFS) constraints/fie_top/func.sdc constraints/fie_top/shift.sdc
HANDOFF_VIEWS  := $(PART)/views/fie_part.lef $(foreach corner,$(HANDOFF_CORNERS),$(PART)/views/fie_part_$(corner).lib $(PART)/views/fie_part_$(corner).arrival)
HANDOFF_PART   := $(PART)/final.gds $(HANDOFF_VIEWS) $(PART)/final.v constraints/fie_part/func.sdc constraints/fie_part/shift.sdc
HANDOFF_RECORD := doc/budgets.rst runs/flat_timing.csv

$(HANDOFF).sum: $(TOP)/final.gds $(TOP)/handoff/fie_top.lef $(HANDOFF_SPEFS) $(PART)/final.gds $(PART)/views/fie_part.lef $(PART)/final.v FORCE
	$(call stamp,$(HANDOFF_TOP) $(HANDOFF_PART) $(HANDOFF_RECORD),)

$(HANDOFF)/MANIFEST.txt: $(HANDOFF).sum
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/fie_top $(HANDOFF)/fie_part
	cp $(TOP)/final.gds $(HANDOFF)/fie_top/fie_top.gds
	cp $(TOP)/handoff/fie_top.lef $(TOP)/handoff/fie_top.v $(TOP)/handoff/fie_top.physical.v $(HANDOFF)/fie_top/
	for corner in $(HANDOFF_CORNERS); do cp $(TOP)/final.extract.$$corner.spef $(HANDOFF)/fie_top/fie_top_$$corner.spef; done
	cp constraints/fie_top/func.sdc constraints/fie_top/shift.sdc $(HANDOFF)/fie_top/
	cp $(PART)/final.gds $(HANDOFF)/fie_part/fie_part.gds
	cp $(PART)/final.v $(HANDOFF)/fie_part/fie_part.v
	cp $(HANDOFF_VIEWS) constraints/fie_part/func.sdc constraints/fie_part/shift.sdc $(HANDOFF)/fie_part/
	cp $(HANDOFF_RECORD) $(HANDOFF)/
	@status=0; cd $(HANDOFF) && { \
	  echo '# MANIFEST.txt: written by make handoff; size in bytes, MD5, file'; \
	  for file in $$(find . -type f ! -name 'MANIFEST.*' | sort); do \
	    test -s $$file || { echo "handoff: $$file is empty" >&2; status=1; }; \
	    printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(md5sum < $$file | cut -c1-32) $${file#./}; \
	  done; } > MANIFEST.new; \
	  if grep -Eq '^ *sg13g2_(fill|decap|antenna|tap)' fie_top/fie_top.v; then echo "handoff: physical cells in fie_top/fie_top.v"; status=1; fi; \
	  if [ $$status = 0 ]; then mv MANIFEST.new MANIFEST.txt; cat MANIFEST.txt; else rm MANIFEST.new; exit 1; fi

# base-handoff collects the views of the layouts in this folder's build/;
# make handoff collects those of the crosstalk ECO (eco/eco.mk).
.PHONY: handoff base-handoff
base-handoff: $(HANDOFF)/MANIFEST.txt
handoff: xtalk-handoff

# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------
# Every chain of a layout netlist shifts a random pattern in Verilator, with
# the cells modelled from Liberty; the top reads the partition's routed
# netlist, that of the stage 'final'; FLUSH_TOP_STAGE=eco flushes its placed
# netlist.
FLUSH           := tests/scan/flush.py
FLUSH_MODELS    := tests/unit/part/sg13g2_slgcp_1.sv
FLUSH_TOP_STAGE ?= final
# Verilator builds the bench with a make of its own, which an empty MAKEFLAGS
# keeps out of this make's job slots: it builds at --threads, as in a serial
# run.
FLUSH_RUN       := MAKEFLAGS= $(PYTHON) $(FLUSH)

$(PART)/flush.sum: $(PART)/final.v FORCE
	$(call stamp,$< $(FLUSH) $(FLUSH_MODELS) $(CELL_LIB) designs/fie_part.json,)

$(PART)/flush.txt: $(PART)/flush.sum
	$(FLUSH_RUN) --top fie_part --netlist $(PART)/final.v --liberty $(CELL_LIB) --threads $(THREADS) \
	  --build $(PART)/flush --result $@ > $(PART)/flush.log 2>&1 || { tail -20 $(PART)/flush.log; exit 1; }
	@cat $@

$(TOP)/flush.sum: $(TOP)/$(FLUSH_TOP_STAGE).v $(PART)/final.v FORCE
	$(call stamp,$(TOP)/$(FLUSH_TOP_STAGE).v $(PART)/final.v $(FLUSH) $(FLUSH_MODELS) $(CELL_LIB) designs/fie_top.json,$(FLUSH_TOP_STAGE))

$(TOP)/flush.txt: $(TOP)/flush.sum
	$(FLUSH_RUN) --top fie_top --netlist $(TOP)/$(FLUSH_TOP_STAGE).v --block $(PART)/final.v --liberty $(CELL_LIB) \
	  --threads $(THREADS) --build $(TOP)/flush --result $@ > $(TOP)/flush.log 2>&1 || { tail -20 $(TOP)/flush.log; exit 1; }
	@cat $@

.PHONY: scan-flush-part scan-flush-top scan-flush-faults

# The results go to runs/ with the stage that was flushed, less the run times.
scan-flush-part: $(PART)/flush.txt
	@mkdir -p runs
	@{ echo '# scan_flush_part.txt: written by make scan-flush-part (tests/scan/flush.py on build/fie_part/final.v)'; \
	  grep -v '^time:' $<; } > runs/scan_flush_part.txt

scan-flush-top: $(TOP)/flush.txt
	@mkdir -p runs
	@{ echo '# scan_flush_top.txt: written by make scan-flush-top (tests/scan/flush.py on build/fie_top/$(FLUSH_TOP_STAGE).v)'; \
	  grep -v '^time:' $<; } > runs/scan_flush_top.txt

# The check of the check: a flop of partition chain 1 loses its scan enable,
# one of chain 0 its scan input; each run must fail on that chain alone.
scan-flush-faults: $(PART)/final.v
	@status=0; for fault in break:1 cut:0; do \
	  kind=$${fault%%:*}; chain=$${fault#*:}; log=$(PART)/flush_$$kind.log; \
	  $(FLUSH_RUN) --top fie_part --netlist $(PART)/final.v --liberty $(CELL_LIB) --threads $(THREADS) \
	    --build $(PART)/flush_$$kind --$$kind-chain $$chain > $$log 2>&1 && status=1; \
	  cat $$log; \
	  grep -q "^chain $$chain .*FAIL" $$log || status=1; \
	  grep -q "^chain $$((1 - chain)) .*PASS" $$log || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "scan-flush-faults: each fault failed its chain"; else echo "scan-flush-faults: FAIL"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Flat timing and insertion delay
# ----------------------------------------------------------------------------
# Both levels in one timing session a mode and corner: the top's netlist of
# FLAT_STAGE with the partition's routed netlist in each instance, and the
# partition's sign-off parasitics read once per instance beside the top's own.
FLAT_STAGE      ?= final
FLAT_MODES      := func shift
FLAT_CORNERS    := slow_1p08V_125C fast_1p32V_m40C
INSERTION_LIMIT ?= 5.1
FLAT            := $(BUILD)/flat

# The top's own parasitics: estimated from its placement before routing, the
# top's sign-off extraction after. FLAT_TOP_SPEF names one file for every
# corner instead, such as $(TOP)/final.extract.spef.
PART_SPEFS := $(foreach corner,$(FLAT_CORNERS),$(BUILD)/signoff/fie_part/parasitics/$(corner).spef)
ifdef FLAT_TOP_SPEF
TOP_SPEFS  := $(FLAT_TOP_SPEF)
export FLOW_TOP_SPEF := $(FLAT_TOP_SPEF)
else ifeq ($(FLAT_STAGE),final)
TOP_SPEFS  := $(foreach corner,$(FLAT_CORNERS),$(BUILD)/signoff/fie_top/parasitics/$(corner).spef)
else
TOP_SPEFS  := $(TOP)/$(FLAT_STAGE).estimate.spef
endif
FLAT_INPUTS := $(PART)/final.v $(TOP)/$(FLAT_STAGE).v $(PART_SPEFS) $(TOP_SPEFS) flow/common/kit.tcl flow/fie_top/flat_load.tcl

$(TOP)/%.estimate.spef: $(TOP)/%.odb flow/common/parasitics.tcl
	FLOW_DESIGN=fie_top FLOW_STAGE=$* FLOW_PARASITICS=estimate $(PNR) flow/common/parasitics.tcl > $(TOP)/$*.estimate.log 2>&1 || { tail -20 $(TOP)/$*.estimate.log; exit 1; }

$(TOP)/%.extract.spef: $(TOP)/%.odb flow/common/parasitics.tcl
	FLOW_DESIGN=fie_top FLOW_STAGE=$* FLOW_PARASITICS=extract $(PNR) flow/common/parasitics.tcl > $(TOP)/$*.extract.log 2>&1 || { tail -20 $(TOP)/$*.extract.log; exit 1; }

.PHONY: flat-timing insertion-delay

# Every mode and corner runs, and the target fails after all of them if any
# missed or stopped.
flat-timing: $(FLAT_INPUTS) flow/fie_top/flat_timing.tcl
	@mkdir -p $(FLAT) runs
	@status=0; reports=; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  run=$(FLAT)/$${mode}_$$corner; reports="$$reports $$run.csv"; rm -f $$run.csv; \
	  FLOW_STAGE=$(FLAT_STAGE) FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_REPORT=$$run.csv \
	    $(PNR) flow/fie_top/flat_timing.tcl > $$run.log 2>&1 || status=1; \
	  grep '^flat:' $$run.log || { tail -20 $$run.log; status=1; }; \
	done; done; \
	{ echo '# flat_timing.csv: written by make flat-timing (flow/fie_top/flat_timing.tcl)'; \
	  awk 'FNR > 1 || NR == 1' $$reports; } > runs/flat_timing.csv || status=1; \
	if FLOW_STAGE=$(FLAT_STAGE) FLOW_MODE=func FLOW_CORNER=slow_1p08V_125C FLOW_MARGIN=1.0 FLOW_REPORT=$(FLAT)/bad.csv \
	    $(PNR) flow/fie_top/flat_timing.tcl > $(FLAT)/bad.log 2>&1; then \
	  echo "flat-timing: FAIL, the run with a margin of 1 ns passed"; status=1; \
	else grep 'MISS' $(FLAT)/bad.log && echo "flat-timing: the run with a margin of 1 ns missed, as it must" || status=1; fi; \
	exit $$status

# The budget record's table: each port group and instance before and after
# each rebudget, from the flat run that the budgets were set from (its table
# kept in runs/) and the flat run on the layouts built with them: release
# 1.0's F2 and F3, then release 1.1's F4 and F5 and F5 and the latest run.
BUDGET_AFTER_RUN ?= F6
BUDGET_PAIRS := --pair runs/flat_timing_f2.csv F2 runs/flat_timing_f3.csv F3 \
	--pair runs/flat_timing_f4.csv F4 runs/flat_timing_f5.csv F5 \
	--pair runs/flat_timing_f5.csv F5 runs/flat_timing.csv $(BUDGET_AFTER_RUN)

.PHONY: budget-record
budget-record: runs/flat_timing.csv runs/flat_timing_f2.csv runs/flat_timing_f3.csv runs/flat_timing_f4.csv \
	runs/flat_timing_f5.csv flow/fie_top/budget_record.py
	$(PYTHON) flow/fie_top/budget_record.py $(BUDGET_PAIRS) --out runs/budgets.csv

# The design review, R12: slow corner, functional mode.
insertion-delay: $(FLAT_INPUTS) flow/fie_top/insertion_delay.tcl
	@mkdir -p $(FLAT) runs
	@rm -f $(FLAT)/insertion_delay.csv; \
	FLOW_STAGE=$(FLAT_STAGE) FLOW_MODE=func FLOW_CORNER=slow_1p08V_125C FLOW_LIMIT=$(INSERTION_LIMIT) \
	  FLOW_REPORT=$(FLAT)/insertion_delay.csv $(PNR) flow/fie_top/insertion_delay.tcl > $(FLAT)/insertion_delay.log 2>&1; \
	status=$$?; grep '^insertion:' $(FLAT)/insertion_delay.log || { tail -20 $(FLAT)/insertion_delay.log; status=1; }; \
	{ echo '# insertion_delay.csv: written by make insertion-delay (flow/fie_top/insertion_delay.tcl)'; \
	  cat $(FLAT)/insertion_delay.csv; } > runs/insertion_delay.csv || status=1; \
	if FLOW_STAGE=$(FLAT_STAGE) FLOW_MODE=func FLOW_CORNER=slow_1p08V_125C FLOW_LIMIT=3.0 \
	    FLOW_REPORT=$(FLAT)/insertion_bad.csv $(PNR) flow/fie_top/insertion_delay.tcl > $(FLAT)/insertion_bad.log 2>&1; then \
	  echo "insertion-delay: FAIL, the run with a limit of 3.0 ns passed"; status=1; \
	else grep '^insertion: FAIL' $(FLAT)/insertion_bad.log && echo "insertion-delay: the run with a limit of 3.0 ns failed, as it must" || status=1; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Middle band load
# ----------------------------------------------------------------------------
# Nets that the routed top carries across vertical cuts of the middle band,
# at the ends of each port window and 5 um outside them, at the band's
# centre and at the south column's edges, against the band's tracks on its
# horizontal layers less the global router's adjustments, both read from
# the top's setup. The second run, with the limit at a fifth of the tracks,
# must fail on a cut.
BAND_LOAD := $(PYTHON) tests/floorplan/band_load.py --def $(TOP)/final.def --abstract $(PART)/views/fie_part.lef \
	--tech $(TECH_LEF) --setup flow/fie_top/setup.tcl

.PHONY: band-load
band-load: $(TOP)/final.odb $(PART)/views/fie_part.lef
	@mkdir -p runs
	@$(BAND_LOAD) > $(TOP)/band_load.txt; status=$$?; cat $(TOP)/band_load.txt; \
	  if $(BAND_LOAD) --limit 0.2 > $(TOP)/band_load_bad.txt; then \
	    echo "band load: FAIL, the run with a limit of 20% passed"; status=1; \
	  elif grep -q '^cut x .*: FAIL' $(TOP)/band_load_bad.txt; then \
	    echo "band load: the run with a limit of 20% failed on $$(grep -c '^cut x .*: FAIL' $(TOP)/band_load_bad.txt) cuts, as it must"; \
	  else echo "band load: FAIL, the run with a limit of 20% failed on no cut"; cat $(TOP)/band_load_bad.txt; status=1; fi; \
	  { echo '# band_load.txt: written by make band-load (tests/floorplan/band_load.py)'; \
	    cat $(TOP)/band_load.txt; } > runs/band_load.txt; \
	  exit $$status

# ----------------------------------------------------------------------------
# North seam DRC
# ----------------------------------------------------------------------------
# u_part2 (MX) and u_part3 (R180) abutted at their inner edges as the top
# places them, in a cell fie_pair of their own, through the kit's DRC runner:
# its main rules without density, as the layouts have no metal fill, in four
# jobs of one thread each. The extra rules are left out: the runner gives
# them a single job on one core, near an hour on the pair against a quarter
# hour for the main rules; SEAM_RULES= runs them too. A marker within 5 um of
# the seam fails, and so does any other marker but those of the two rules
# that the kit's SRAM layouts break as delivered (SEAM_ALLOW). The runs of
# the pair overlapping by 0.3 um and of the pair 0.1 um apart must each fail
# at the seam.
SEAM        := $(BUILD)/seam
SEAM_PAIR   := $(PYTHON_EXE) tests/floorplan/abutted_pair.py
SEAM_RUNNER := $(PYTHON_EXE) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
SEAM_RULES  ?= --disable_extra_rules
SEAM_FLAGS  := --topcell fie_pair --no_density --mp 4 --density_thr 1 $(SEAM_RULES)
# The pair as the top places it must pass; the pair 0.1 um apart must fail
# (Metal1 rail ends facing across the gap). An overlap is no bad input here:
# nothing but the aligned Metal1 rails lies within 0.8 um of the inner edge,
# so overlaps of 0.3 and 1.0 um passed and only one of 1.6 um failed; the
# top's floorplan and placement checks hold the partitions apart.
SEAM_RUNS   := abutted:0 apart:0.1
SEAM_ALLOW  := \
	--allow metal1_pin_Offgrid $(SRAM_1P) "a Metal1 pin of the bit-line driver RM_IHPSG13_1P_BLDRV lies off the 5 nm grid" \
	--allow M2.c1 $(SRAM_2P) "Metal2 end caps on Via1 in the row decoder RM_IHPSG13_2P_ROWDEC7 (an extra rule)"

.PHONY: seam-drc
seam-drc: $(PART)/final.gds $(PART)/views/fie_part.lef
	@mkdir -p $(SEAM) runs
	@width=$$(awk '/^ *SIZE/ { print $$2; exit }' $(PART)/views/fie_part.lef); status=0; \
	for run in $(SEAM_RUNS); do \
	  name=$${run%%:*}; gap=$${run#*:}; rm -rf $(SEAM)/$$name; start=$$(date +%s); \
	  { echo "run $$name: gap $$gap um"; \
	    $(SEAM_PAIR) pair --gds $(PART)/final.gds --lef $(PART)/views/fie_part.lef --gap $$gap --out $(SEAM)/$$name.gds; } > $(SEAM)/$$name.txt \
	    || { cat $(SEAM)/$$name.txt; status=1; continue; }; \
	  $(SEAM_RUNNER) --path $(SEAM)/$$name.gds --run_dir $(SEAM)/$$name $(SEAM_FLAGS) > $(SEAM)/$$name.log 2>&1; \
	  $(SEAM_PAIR) markers --run $(SEAM)/$$name --layout $(SEAM)/$$name.gds --seam $$width --within 5 $(SEAM_ALLOW) >> $(SEAM)/$$name.txt; \
	  result=$$?; cat $(SEAM)/$$name.txt; echo "seam-drc: $$name took $$(( $$(date +%s) - start )) s"; \
	  seam=$$(grep -E '^markers: [0-9]+ in total, [1-9][0-9]* within' $(SEAM)/$$name.txt); \
	  case $$name in \
	    abutted) if [ $$result = 0 ]; then verdict="seam-drc: the abutted pair passed"; \
	      else verdict="seam-drc: FAIL, the abutted pair has markers"; status=1; fi ;; \
	    overlapping) if [ $$result != 0 ] && [ -n "$$seam" ]; then verdict="seam-drc: the overlapping pair failed, as it must"; \
	      else verdict="seam-drc: FAIL, the overlapping pair passed"; status=1; fi ;; \
	    *) if [ $$result != 0 ] && [ -n "$$seam" ]; then verdict="seam-drc: the pair $$gap um apart failed, as it must"; \
	      else verdict="seam-drc: FAIL, the pair $$gap um apart passed"; status=1; fi ;; \
	  esac; \
	  echo "$$verdict" | tee -a $(SEAM)/$$name.txt; \
	done; \
	{ echo '# seam_drc.txt: written by make seam-drc (tests/floorplan/abutted_pair.py and the kit DRC runner on $(PART)/final.gds)'; \
	  echo 'runner options: $(SEAM_FLAGS)'; \
	  for run in $(SEAM_RUNS); do cat $(SEAM)/$${run%%:*}.txt; done; } > runs/seam_drc.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
# Both levels are checked, and the target fails after both if either fails.
.PHONY: check-floorplan

check-floorplan: $(PART)/place.odb $(TOP)/place.odb
	@status=0; for run in fie_part:floorplan fie_part:place fie_top:place; do \
	  design=$${run%%:*}; stage=$${run#*:}; \
	  FLOW_DESIGN=$$design FLOW_STAGE=$$stage $(PNR) flow/common/check_floorplan.tcl > $(BUILD)/$$design/check_$$stage.log 2>&1 || status=1; \
	  grep -E '^(CHECK|check_floorplan|Error)' $(BUILD)/$$design/check_$$stage.log || { tail -20 $(BUILD)/$$design/check_$$stage.log; status=1; }; \
	done; exit $$status

# The same checks on the routed databases: the partition's final utilization
# and the top's region and fence fill after the tree, repairs and diodes, at
# most 70% (R10, R11), with channels, pins, orientation and chains again. The
# second run, with a limit of 50%, must fail.
.PHONY: check-final

# The keep-out in the top's GDS: the floorplan check reads the database, and
# the fill is drawn in the GDS alone. The run with a Metal3 box drawn in the
# keep-out must fail.
KEEP_OUT_GDS := $(PYTHON_EXE) tests/floorplan/keep_out_gds.py --gds $(TOP)/final.gds --top fie_top --keep-out north-east:300

.PHONY: keep-out-gds
keep-out-gds: $(TOP)/final.gds
	@mkdir -p runs
	@$(KEEP_OUT_GDS) > $(TOP)/keep_out_gds.txt; status=$$?; cat $(TOP)/keep_out_gds.txt; \
	  if $(KEEP_OUT_GDS) --add Metal3 > $(TOP)/keep_out_gds_bad.txt; then \
	    echo "keep-out-gds: FAIL, the run with a Metal3 box in the keep-out passed"; status=1; \
	  elif grep -q '^keep-out: FAIL, layer 30/0' $(TOP)/keep_out_gds_bad.txt; then \
	    echo "keep-out-gds: the run with a Metal3 box in the keep-out failed on it, as it must"; \
	  else echo "keep-out-gds: FAIL, the run with a Metal3 box failed for another reason"; cat $(TOP)/keep_out_gds_bad.txt; status=1; fi; \
	  { echo '# keep_out_gds.txt: written by make keep-out-gds (tests/floorplan/keep_out_gds.py on $(TOP)/final.gds)'; \
	    cat $(TOP)/keep_out_gds.txt; echo '# fill of both levels (flow/common/fill.py)'; \
	    grep -v '^#' $(PART)/fill.txt | sed 's/^/fie_part /'; grep -v '^#' $(TOP)/fill.txt | sed 's/^/fie_top  /'; } > runs/keep_out_gds.txt; \
	  exit $$status

# The fill's effect on timing. The fill is drawn in the GDS alone, and
# sign-off's extraction does not count it (runs/runs.rst, section 15): each
# level's fill boxes (flow/common/fill_boxes.py) go into a copy of its
# routed database as fill, which the layout tool's extraction counts as
# floating metal (flow/common/parasitics.tcl, FLOW_FILL). Each level alone
# (the top with the partition's views) and both flat are timed in both modes
# at the slow and fast corners on the extraction with the fill and without
# it (flow/common/fill_timing.tcl, flow/fie_top/flat_fill.tcl). A run with
# a margin of 1 ns must miss.
FILL_TIMING_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FILL_TIMING_MODES   := func shift

.SECONDARY: $(PART)/final.fill.txt $(TOP)/final.fill.txt

$(BUILD)/%/final.fill.txt: $(BUILD)/%/final.gds flow/common/fill_boxes.py
	$(PYTHON_EXE) flow/common/fill_boxes.py --gds $< --top $* --out $@

$(PART)/parasitics.sum: $(PART)/final.odb FORCE
	$(call stamp,$< $(LAYOUT_COMMON) flow/common/parasitics.tcl flow/fie_part/setup.tcl constraints/fie_part/func.sdc,)

$(PART)/final.extract.%.spef: $(PART)/parasitics.sum
	FLOW_DESIGN=fie_part FLOW_STAGE=final FLOW_PARASITICS=extract FLOW_CORNER=$* $(PNR) flow/common/parasitics.tcl > $(PART)/final.extract.$*.log 2>&1 || { tail -20 $(PART)/final.extract.$*.log; exit 1; }

$(BUILD)/%/final.extract_fill.slow_1p08V_125C.spef $(BUILD)/%/final.extract_fill.fast_1p32V_m40C.spef: $(BUILD)/%/parasitics.sum $(BUILD)/%/final.fill.txt flow/common/fill_shapes.tcl
	for corner in $(FILL_TIMING_CORNERS); do \
	  FLOW_DESIGN=$* FLOW_STAGE=final FLOW_PARASITICS=extract FLOW_CORNER=$$corner FLOW_FILL=$(BUILD)/$*/final.fill.txt \
	    $(PNR) flow/common/parasitics.tcl > $(BUILD)/$*/final.extract_fill.$$corner.log 2>&1 || { tail -20 $(BUILD)/$*/final.extract_fill.$$corner.log; exit 1; }; \
	done

FILL_TIMING_SPEFS := $(foreach level,$(PART) $(TOP),$(foreach kind,extract extract_fill,$(foreach corner,$(FILL_TIMING_CORNERS),$(level)/final.$(kind).$(corner).spef)))

.PHONY: fill-timing
fill-timing: $(FILL_TIMING_SPEFS) $(PART)/final.v $(TOP)/final.v flow/common/fill_timing.tcl flow/fie_top/flat_fill.tcl flow/fie_top/flat_load.tcl
	@mkdir -p runs
	@status=0; rm -f $(BUILD)/fill_timing.txt; \
	for mode in $(FILL_TIMING_MODES); do for corner in $(FILL_TIMING_CORNERS); do for kind in extract extract_fill; do \
	  for design in fie_part fie_top; do \
	    FLOW_DESIGN=$$design FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_SPEF=$(BUILD)/$$design/final.$$kind.$$corner.spef \
	      $(PNR) flow/common/fill_timing.tcl > $(BUILD)/$$design/fill_timing.$$mode.$$kind.$$corner.log 2>&1 || status=1; \
	    grep '^fill_timing:' $(BUILD)/$$design/fill_timing.$$mode.$$kind.$$corner.log >> $(BUILD)/fill_timing.txt || { tail -20 $(BUILD)/$$design/fill_timing.$$mode.$$kind.$$corner.log; status=1; }; \
	  done; \
	  FLOW_STAGE=final FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_PART_SPEF=$(PART)/final.$$kind.$$corner.spef \
	    FLOW_TOP_SPEF=$(TOP)/final.$$kind.$$corner.spef $(PNR) flow/fie_top/flat_fill.tcl > $(BUILD)/flat_fill.$$mode.$$kind.$$corner.log 2>&1 || status=1; \
	  grep '^fill_timing:' $(BUILD)/flat_fill.$$mode.$$kind.$$corner.log >> $(BUILD)/fill_timing.txt || { tail -20 $(BUILD)/flat_fill.$$mode.$$kind.$$corner.log; status=1; }; \
	done; done; done; \
	cat $(BUILD)/fill_timing.txt; \
	if FLOW_DESIGN=fie_part FLOW_MODE=func FLOW_CORNER=slow_1p08V_125C FLOW_SPEF=$(PART)/final.extract_fill.slow_1p08V_125C.spef FLOW_MARGIN=1.0 \
	    $(PNR) flow/common/fill_timing.tcl > $(BUILD)/fill_timing_bad.log 2>&1; then \
	  echo "fill-timing: FAIL, the run with a margin of 1 ns passed"; status=1; \
	elif grep -q 'MISS$$' $(BUILD)/fill_timing_bad.log; then echo "fill-timing: the run with a margin of 1 ns missed, as it must"; \
	else echo "fill-timing: FAIL, the run with a margin of 1 ns failed for another reason"; tail -5 $(BUILD)/fill_timing_bad.log; status=1; fi; \
	{ echo '# fill_timing.txt: written by make fill-timing (flow/common/fill_timing.tcl, flow/fie_top/flat_fill.tcl)'; \
	  echo '# worst slack in ns on the layout tool'"'"'s extraction of each level without its fill (extract) and with it (extract_fill)'; \
	  cat $(BUILD)/fill_timing.txt; } > runs/fill_timing.txt; \
	exit $$status

# Every shape of each level's GDS inside the outline that its abstract
# declares: the partition's abstract, by which the top places it, and the
# engine's, by which the chip places it. The run with a Metal3 box drawn
# across the north edge must fail on it.
OUTLINE_GDS = $(PYTHON_EXE) tests/floorplan/outline_gds.py --gds $(BUILD)/$(1)/final.gds --top $(1) --lef $(2)

.PHONY: outline-gds
outline-gds: $(PART)/final.gds $(PART)/views/fie_part.lef $(TOP)/final.gds $(TOP)/handoff/fie_top.lef
	@mkdir -p runs
	@status=0; for level in fie_part:$(PART)/views/fie_part.lef fie_top:$(TOP)/handoff/fie_top.lef; do \
	  design=$${level%%:*}; lef=$${level#*:}; \
	  $(call OUTLINE_GDS,$$design,$$lef) > $(BUILD)/$$design/outline_gds.txt || status=1; cat $(BUILD)/$$design/outline_gds.txt; \
	  if $(call OUTLINE_GDS,$$design,$$lef) --add Metal3 > $(BUILD)/$$design/outline_gds_bad.txt; then \
	    echo "outline-gds: FAIL, the run with a Metal3 box across $$design's north edge passed"; status=1; \
	  elif grep -q '^outline: FAIL, layer 30/0: .* past the north edge' $(BUILD)/$$design/outline_gds_bad.txt; then \
	    echo "outline-gds: the run with a Metal3 box across $$design's north edge failed on it, as it must"; \
	  else echo "outline-gds: FAIL, the run with a Metal3 box failed for another reason"; cat $(BUILD)/$$design/outline_gds_bad.txt; status=1; fi; \
	done; \
	{ echo '# outline_gds.txt: written by make outline-gds (tests/floorplan/outline_gds.py on each level'"'"'s final.gds)'; \
	  cat $(PART)/outline_gds.txt $(TOP)/outline_gds.txt; } > runs/outline_gds.txt; \
	exit $$status

check-final: $(PART)/final.odb $(TOP)/final.odb
	@mkdir -p runs
	@status=0; for run in fie_part:final fie_top:final; do \
	  design=$${run%%:*}; stage=$${run#*:}; \
	  FLOW_DESIGN=$$design FLOW_STAGE=$$stage $(PNR) flow/common/check_floorplan.tcl > $(BUILD)/$$design/check_route.log 2>&1 || status=1; \
	  grep -E '^(CHECK|check_floorplan|Error)' $(BUILD)/$$design/check_route.log || { tail -20 $(BUILD)/$$design/check_route.log; status=1; }; \
	  if FLOW_FILL_LIMIT=0.5 FLOW_DESIGN=$$design FLOW_STAGE=$$stage $(PNR) flow/common/check_floorplan.tcl > $(BUILD)/$$design/check_route_bad.log 2>&1; then \
	    echo "check-final: FAIL, $$design passed with a fill limit of 50%"; status=1; \
	  else echo "check-final: $$design failed with a fill limit of 50%, as it must"; fi; \
	done; \
	{ echo '# check_final.txt: written by make check-final (flow/common/check_floorplan.tcl on the routed databases)'; \
	  grep -hE '^(CHECK|check_floorplan)' $(BUILD)/fie_part/check_route.log $(BUILD)/fie_top/check_route.log; } > runs/check_final.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Crosstalk glitches
# ----------------------------------------------------------------------------
# The glitch measure (doc/plan.rst, section 10): each net ahead of a reset,
# clock or scan-enable pin, its coupling from the layout tool's extraction
# of the routed database (tests/noise/couplings.tcl) and its capacitance and
# resistance from sign-off's parasitics, which must be of the same DEF
# (tests/noise/glitch.py), against GLITCH_THRESHOLD at both corners. The
# router's own estimate (tests/noise/tool_noise.tcl) must not warn of reset
# nets that neighbours could flip. runs/glitch.txt keeps the nets over the
# threshold and the worst ones at each level and corner.
GLITCH_THRESHOLD := 0.40
GLITCH_CORNERS   := slow_1p08V_125C:slow fast_1p32V_m40C:fast
NOISE_HOLDING    := runs/noise_holding.txt
GLITCH_INPUTS    := tests/noise/couplings.tcl tests/noise/quiet_nets.tcl tests/noise/glitch.py $(NOISE_HOLDING) $(FLOW_LAYOUT_HOOKS)

.PHONY: glitch tool-noise noise-margin noise-holding
glitch: $(PART)/final.odb $(TOP)/final.odb $(GLITCH_INPUTS)
	@mkdir -p runs
	@status=0; rm -f $(BUILD)/glitch.txt; for level in fie_part fie_top; do for pair in $(GLITCH_CORNERS); do \
	  corner=$${pair%%:*}; side=$${pair#*:}; run=$(BUILD)/$$level/glitch.$$corner; \
	  FLOW_DESIGN=$$level FLOW_CORNER=$$corner FLOW_REPORT=$$run.tsv $(PNR) tests/noise/couplings.tcl > $$run.log 2>&1 \
	    || { tail -5 $$run.log; status=1; continue; }; \
	  $(PYTHON) tests/noise/glitch.py --couplings $$run.tsv --spef $(BUILD)/signoff/$$level/parasitics/$$corner.spef \
	    --signoff-report $(BUILD)/signoff/$$level/report.json --def $(BUILD)/$$level/final.def \
	    --liberty $(PLATFORM)/lib/sg13g2_stdcell_$$corner.lib --holding $(NOISE_HOLDING) --corner $$side \
	    --threshold $(GLITCH_THRESHOLD) --label "$$level $$side" --table $$run.txt --top 0 >> $(BUILD)/glitch.txt || status=1; \
	done; done; \
	cat $(BUILD)/glitch.txt; \
	{ echo '# glitch.txt: written by make glitch (tests/noise/couplings.tcl, tests/noise/glitch.py)'; \
	  echo '# peak as a share of the supply; every net over $(GLITCH_THRESHOLD), then the ten worst, at each level and corner'; \
	  cat $(BUILD)/glitch.txt; \
	  for level in fie_part fie_top; do for pair in $(GLITCH_CORNERS); do corner=$${pair%%:*}; \
	    echo "# $$level $$corner"; awk -F'\t' 'NR == 2 || $$11 == "OVER" || NR <= 12' $(BUILD)/$$level/glitch.$$corner.txt \
	      | cut -f1-3,5,6,9,10,11; done; done; } > runs/glitch.txt; \
	exit $$status

tool-noise: $(PART)/final.odb $(TOP)/final.odb tests/noise/tool_noise.tcl $(FLOW_LAYOUT_HOOKS)
	@status=0; for level in fie_part fie_top; do \
	  FLOW_DESIGN=$$level $(PNR) tests/noise/tool_noise.tcl > $(BUILD)/$$level/tool_noise.log 2>&1 || status=1; \
	  grep '^tool_noise:' $(BUILD)/$$level/tool_noise.log || { tail -5 $(BUILD)/$$level/tool_noise.log; status=1; }; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Timing with crosstalk
# ----------------------------------------------------------------------------
# The bounding case of doc/plan.rst, section 11: each level's sign-off
# parasitics with every coupling counted twice on the late side and at none
# on the early side (tests/noise/si_spef.py), the coupled share of each net
# from the layout tool's extraction with its pairs kept
# (tests/noise/net_couplings.tcl) and the metal fill as make fill-timing
# counts it. The partition alone, the top with the partition's views
# (tests/noise/si_timing.tcl) and both flat with the port groups' budgets
# (flow/fie_top/flat_timing.tcl) are timed in both modes at the slow and fast
# corners. SI_NETS (all, clock or data) picks the nets whose couplings count,
# to tell the clock's part from the data's. The planted run couples only the
# nets of tests/cases/si_planted_nets.txt, a path of the partition, each at
# its whole capacitance, and must miss at the path's endpoint.
SI_CORNERS      := slow_1p08V_125C fast_1p32V_m40C
SI_MODES        := func shift
SI_NETS         ?= all
SI              := $(BUILD)/si
SI_PLANTED      := tests/cases/si_planted_nets.txt
SI_LEVEL_INPUTS  = $(BUILD)/$(1)/si_couplings.tsv $(foreach kind,extract extract_fill,$(foreach corner,$(SI_CORNERS),$(BUILD)/$(1)/final.$(kind).$(corner).spef))
SI_INPUTS       := $(call SI_LEVEL_INPUTS,fie_part) $(call SI_LEVEL_INPUTS,fie_top) $(PART)/final.v $(TOP)/final.v \
	tests/noise/si_spef.py tests/noise/glitch.py tests/noise/si_timing.tcl tests/noise/si_report.tcl \
	flow/fie_top/flat_timing.tcl flow/fie_top/flat_load.tcl $(SI_PLANTED)

$(BUILD)/%/si_couplings.tsv: $(BUILD)/%/final.odb tests/noise/net_couplings.tcl $(FLOW_LAYOUT_HOOKS)
	FLOW_DESIGN=$* FLOW_REPORT=$@ $(PNR) tests/noise/net_couplings.tcl > $(BUILD)/$*/si_couplings.log 2>&1 || { tail -5 $(BUILD)/$*/si_couplings.log; exit 1; }

# $(call si_spef,LEVEL,CORNER,NETS,EARLY,LATE,EXTRA)
si_spef = $(PYTHON) tests/noise/si_spef.py --spef $(BUILD)/signoff/$(1)/parasitics/$(2).spef \
	--signoff-report $(BUILD)/signoff/$(1)/report.json --def $(BUILD)/$(1)/final.def \
	--couplings $(BUILD)/$(1)/si_couplings.tsv --plain $(BUILD)/$(1)/final.extract.$(2).spef \
	--fill $(BUILD)/$(1)/final.extract_fill.$(2).spef --nets $(3) --early $(4) --late $(5) $(6) --label "$(1) $(2)"

.PHONY: si-timing
si-timing: $(SI_INPUTS) tests/noise/si_run.sh tests/noise/si_classes.py
	@mkdir -p runs
	@PNR="$(PNR)" PYTHON="$(PYTHON)" SI_DIR=$(SI)/$(SI_NETS) SI_NETS=$(SI_NETS) SI_CORNERS="$(SI_CORNERS)" \
	  SI_MODES="$(SI_MODES)" BUILD=$(BUILD) bash tests/noise/si_run.sh; status=$$?; \
	{ echo '# si_timing.$(SI_NETS).txt: written by make si-timing (tests/noise/si_run.sh, si_spef.py, si_timing.tcl, flow/fie_top/flat_timing.tcl)'; \
	  echo '# couplings of $(SI_NETS) nets; worst slack in ns and endpoints under 0 at each level, mode and corner, bounding case then refined'; \
	  cat $(SI)/$(SI_NETS)/summary.txt; \
	  $(PYTHON) tests/noise/si_classes.py --folder $(SI)/$(SI_NETS) || status=1; } > runs/si_timing.$(SI_NETS).txt; \
	tail -n +3 runs/si_timing.$(SI_NETS).txt | grep -A40 '^# failing endpoints by class'; \
	exit $$status

# The check of the check: only the planted path's nets coupled, each at its
# whole capacitance, on the partition in functional mode at the slow
# corner; the run must miss, at the planted path's endpoint.
.PHONY: si-timing-planted
si-timing-planted: $(call SI_LEVEL_INPUTS,fie_part) tests/noise/si_spef.py tests/noise/si_timing.tcl tests/noise/si_report.tcl $(SI_PLANTED)
	@mkdir -p $(SI)
	@run=$(SI)/planted; end=$$(sed -n 's/^# endpoint \([^,]*\),.*/\1/p' $(SI_PLANTED)); \
	[ -n "$$end" ] || { echo "si-timing-planted: FAIL, $(SI_PLANTED) names no endpoint"; exit 1; }; \
	$(call si_spef,fie_part,slow_1p08V_125C,none,$$run.early.spef,$$run.late.spef,--plant-nets $(SI_PLANTED) --plant-share 1.0) || exit 1; \
	if FLOW_DESIGN=fie_part FLOW_MODE=func FLOW_CORNER=slow_1p08V_125C FLOW_EARLY=$$run.early.spef FLOW_LATE=$$run.late.spef \
	    FLOW_PATHS=$$run.paths.tsv $(PNR) tests/noise/si_timing.tcl > $$run.log 2>&1; then \
	  echo "si-timing-planted: FAIL, the run with the planted path passed"; exit 1; \
	elif grep -q '^si_timing: .* MISS$$' $$run.log && grep -qF "$$end" $$run.paths.tsv; then \
	  { echo '# si_planted.txt: written by make si-timing-planted (tests/noise/si_spef.py, tests/noise/si_timing.tcl)'; \
	    grep '^# endpoint' $(SI_PLANTED); grep '^si_timing:' $$run.log; \
	    echo "si-timing-planted: the run with the planted path missed at its endpoint, as it must"; } | tee runs/si_planted.txt; \
	else echo "si-timing-planted: FAIL, the planted run failed for another reason"; tail -5 $$run.log; exit 1; fi

# The receivers' noise margins and the drivers' holding resistances, from
# the kit's transistor models (ngspice); their tables are committed.
noise-margin:
	$(PYTHON) tests/noise/margin.py --out runs/noise_margin.txt --work $(BUILD)/noise/margin

noise-holding:
	$(PYTHON) tests/noise/holding.py --out runs/noise_holding.txt --work $(BUILD)/noise/holding

# ----------------------------------------------------------------------------
# Layout gate
# ----------------------------------------------------------------------------
# Each level's stage 'final' fails on worst setup or hold slack under 0 in
# either mode (setup at the slow corner, hold at the slow and fast corners,
# on the flow's extraction), on a router violation or on an unrouted net,
# unless signoff/pending holds the row LEVEL:layout-gate:ITEM that states
# the figure (flow/common/layout_gate.py). The figures of the stages route
# and route_func are written beside their databases and not gated: the
# repairs after them change the layout.
GATE_CHECK := flow/common/layout_gate.py

.PHONY: layout-gate layout-gate-cases
layout-gate: $(PART)/final.gate.txt $(TOP)/final.gate.txt $(GATE_CHECK)
	@$(PYTHON) $(GATE_CHECK) --pending signoff/pending --level fie_part $(PART)/final.gate.txt --level fie_top $(TOP)/final.gate.txt

# The check of the check: each case of tests/cases/layout_gate (figures files
# of both levels and a pending list, written for the case) must end as its
# file expect says, pass or fail, with those FAIL lines: negative slack, a
# router violation, an unrouted net, a stale row, a row under which nothing
# fails, a missing line, an unreadable line and a missing file fail; a
# listed miss passes.
GATE_CASES := $(sort $(dir $(wildcard tests/cases/layout_gate/*/expect)))

layout-gate-cases: $(GATE_CHECK)
	@mkdir -p $(BUILD)/layout_gate
	@[ -n "$(GATE_CASES)" ] || { echo "layout-gate-cases: FAIL, no case in tests/cases/layout_gate"; exit 1; }; \
	status=0; for case in $(GATE_CASES); do name=$$(basename $$case); log=$(CURDIR)/$(BUILD)/layout_gate/$$name.log; \
	  ( cd $$case && $(PYTHON) $(CURDIR)/$(GATE_CHECK) --pending pending \
	      --level fie_part fie_part.gate.txt --level fie_top fie_top.gate.txt ) > $$log 2>&1; \
	  case $$? in 0) verdict=pass;; 1) verdict=fail;; *) verdict=broken;; esac; \
	  { echo $$verdict; sed -n 's/^layout-gate: FAIL //p' $$log; } > $$log.got; \
	  if grep -v '^#' $$case/expect | cmp -s - $$log.got; then \
	    echo "layout-gate-cases: $$name: $$verdict, as it must"; \
	  else echo "layout-gate-cases: FAIL, $$name ended otherwise than $${case}expect says:"; cat $$log; status=1; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
.PHONY: test model-test unit bench coverage xcheck

model-test:
	$(PYTHON) model/selftest.py

# Four-state simulation: no stream control output is unknown after reset.
xcheck:
	SIM="$(SIM)" BUILD_DIR=$(BUILD)/xcheck bash tests/xcheck/run.sh

# The same on the routed netlists of both levels (the stage 'final', logic
# alone), with the kit's cell models. The run with the reset pin of the
# acquisition side's ready flop tied high must fail.
XCHECK_NETLISTS := $(TOP)/final.logic.v $(PART)/final.logic.v
XCHECK_FLOP     := u_acq_in.acq_tready$$_DFF_PN0_

.PHONY: xcheck-netlist
xcheck-netlist: $(XCHECK_NETLISTS)
	@mkdir -p $(BUILD)/xcheck_netlist runs
	@status=0; SIM="$(SIM)" BUILD_DIR=$(BUILD)/xcheck_netlist NETLISTS="$(XCHECK_NETLISTS)" bash tests/xcheck/run.sh \
	  > $(BUILD)/xcheck_netlist/run.log 2>&1 || status=1; tail -2 $(BUILD)/xcheck_netlist/run.log; \
	awk -v flop='\\$(XCHECK_FLOP)' '$$2 == flop { open = 1 } open && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); open = 0; tied = 1 } { print } END { exit !tied }' \
	  $(TOP)/final.logic.v > $(BUILD)/xcheck_netlist/top_bad.v || { echo "xcheck-netlist: FAIL, no $(XCHECK_FLOP) to tie"; status=1; }; \
	if SIM="$(SIM)" BUILD_DIR=$(BUILD)/xcheck_netlist/bad NETLISTS="$(BUILD)/xcheck_netlist/top_bad.v $(PART)/final.logic.v" \
	    bash tests/xcheck/run.sh > $(BUILD)/xcheck_netlist/bad.log 2>&1; then \
	  echo "xcheck-netlist: FAIL, the netlist with the ready flop's reset tied high passed"; status=1; \
	elif grep -q 'control outputs unknown after reset' $(BUILD)/xcheck_netlist/bad.log; then \
	  echo "xcheck-netlist: the netlist with the ready flop's reset tied high failed, as it must"; \
	else echo "xcheck-netlist: FAIL, the bad netlist's run failed for another reason"; tail -3 $(BUILD)/xcheck_netlist/bad.log; status=1; fi; \
	exit $$status

# Unit tests at both settings of SPC: the FFT, arithmetic and partition
# scripts build both themselves, the engine and top control scripts and the
# result FIFO room test (tests/unit/topctl/run_outroom.sh, the whole top) take
# FIE_SPC (the engine with the package's partition latencies). Each run is a
# target of its own, which records its result in build/unit/NAME.result, so
# that runs can go side by side under make -j; every run runs, and unit
# fails after all of them if any failed or left no result. The engine's runs,
# the longest, come first. Verilator builds each bench with a make of its
# own, which an empty MAKEFLAGS keeps out of this make's job slots: it
# builds with the script's -j, as in a serial run.
UNIT_RUNS    := engine:2 engine:1 fft arith part topctl:1 topctl:2 outroom:1 outroom:2
UNIT_NAMES   := $(subst :,_spc,$(UNIT_RUNS))
UNIT_RESULTS := $(foreach name,$(UNIT_NAMES),$(BUILD)/unit/$(name).result)

$(UNIT_RESULTS): $(BUILD)/unit/%.result: FORCE
	@mkdir -p $(@D); rm -f $@; name=$*; script=$${name%_spc*}; spc=; \
	case $$name in *_spc*) spc=$${name##*_spc};; esac; folder=$(BUILD)/unit/$$name; log=$$folder.log; \
	case $$script in \
	  fft) MAKEFLAGS= tests/unit/fft/run.sh $$folder > $$log 2>&1 ;; \
	  outroom) MAKEFLAGS= FIE_SPC=$$spc BUILD_DIR=$$folder tests/unit/topctl/run_outroom.sh > $$log 2>&1 ;; \
	  *)   MAKEFLAGS= FIE_SPC=$$spc PART_LATENCY=package BUILD_DIR=$$folder tests/unit/$$script/run.sh > $$log 2>&1 ;; \
	esac; status=$$?; \
	result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed' $$log | tail -1); \
	if [ $$status = 0 ]; then echo "unit $$name: pass, $$result"; \
	else echo "unit $$name: FAIL, $${result:-no count}, see $$log"; fi | tee $@

unit: $(UNIT_RESULTS)
	@failed=; for name in $(UNIT_NAMES); do \
	  grep -q "^unit $$name: pass, " $(BUILD)/unit/$$name.result 2>/dev/null || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit: FAIL:$$failed"; exit 1; fi; echo "unit: every run passed"

bench:
	$(SIGNOFF) run signoff/fie_top.toml --only lock,design,bench --out $(BUILD)/signoff/fie_top.bench
	$(SIGNOFF) run signoff/fie_part.toml --only lock,design,bench --out $(BUILD)/signoff/fie_part.bench

# Coverage and mutants of each level, a target each, so that they can go
# side by side.
.PHONY: coverage-top coverage-part
coverage: coverage-top coverage-part

coverage-top:
	$(SIGNOFF) run signoff/fie_top.toml --only coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/fie_top.mutants

coverage-part:
	$(SIGNOFF) run signoff/fie_part.toml --only coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/fie_part.mutants

# make test runs the tests as two sets side by side, each in a make of its
# own. test-sim, three at a time, starts its prerequisites in the order
# given: the engine's unit runs and the top's coverage and mutants, the
# longest runs, first, then the partition's coverage and mutants and the
# shorter simulations. test-layout runs the layout chain of both levels and
# its checks one at a time, each stage at THREADS and routing at
# ROUTE_THREADS, as a serial run does: three simulations of four threads
# beside one layout stage of four make 16 threads on the machine's 15 cores,
# 20 while the router runs. The two sets share no target and no file. -k
# runs every test that does not depend on a failed one, -O keeps each
# target's output together, and make test fails after both sets if either
# failed.
TEST_SIM    := $(BUILD)/unit/engine_spc2.result $(BUILD)/unit/engine_spc1.result coverage-top coverage-part \
	model-test unit lock bench xcheck
TEST_LAYOUT := synth-part synth-top cells early-part early-top eq-part eq-top check-floorplan route-part gds-part route-top \
	final-top layout-gate layout-gate-cases gds-top scan-flush-part scan-flush-top scan-flush-faults band-load check-final keep-out-gds outline-gds

.PHONY: test-sim test-layout
test-sim:    $(TEST_SIM)
test-layout: $(TEST_LAYOUT)
test:
	@status=0; \
	$(MAKE) --no-print-directory -j 3 -k -O test-sim & sim=$$!; \
	$(MAKE) --no-print-directory -k test-layout & layout=$$!; \
	wait $$sim || { echo "make test: test-sim failed"; status=1; }; \
	wait $$layout || { echo "make test: test-layout failed"; status=1; }; \
	exit $$status

# ----------------------------------------------------------------------------
# Run records
# ----------------------------------------------------------------------------
# Small placement pictures for runs/, 3 um a pixel, and the README's, 8 um a pixel.
.PHONY: runs-pictures
runs-pictures: $(PART)/place.odb $(TOP)/place.odb $(PART)/final.odb $(TOP)/final.odb
	mkdir -p runs
	FLOW_DESIGN=fie_part FLOW_STAGE=final FLOW_PICTURE="runs/fie_part_route.png 3.0" $(VIEWER) flow/common/picture.tcl > $(PART)/picture_route.log 2>&1
	FLOW_DESIGN=fie_part FLOW_STAGE=place FLOW_PICTURE="runs/fie_part_place.png 3.0" $(VIEWER) flow/common/picture.tcl > $(PART)/picture_small.log 2>&1
	FLOW_DESIGN=fie_top FLOW_STAGE=place FLOW_PICTURE="runs/fie_top_place.png 3.0" $(VIEWER) flow/common/picture.tcl > $(TOP)/picture_small.log 2>&1
	FLOW_DESIGN=fie_top FLOW_STAGE=final FLOW_PICTURE="runs/fie_top_route.png 3.0" $(VIEWER) flow/common/picture.tcl > $(TOP)/picture_route.log 2>&1
	FLOW_DESIGN=fie_top FLOW_STAGE=final FLOW_PICTURE="runs/fie_top_small.png 8.0" $(VIEWER) flow/common/picture.tcl > $(TOP)/picture_readme.log 2>&1

# ----------------------------------------------------------------------------
# Crosstalk ECO (from release 1.3)
# ----------------------------------------------------------------------------
include eco/eco.mk
