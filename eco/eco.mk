# ============================================================================
# eco.mk : crosstalk ECO on the base flow's routed databases
# ============================================================================

# The ECO works in a folder of its own, build/eco, laid out as the project:
# links to the committed sources and a build/ of its own, which holds the
# ECO's databases under the base flow's names. The base flow's repair
# rounds, views, GDS and every check of the project then run there
# unchanged, on the ECO's layouts, while build/ keeps the base flow's.
ECO        := $(BUILD)/eco
ECO_PART   := $(ECO)/build/fie_part
ECO_TOP    := $(ECO)/build/fie_top
ECO_LINKS  := Makefile constraints designs doc eco flow model rtl signoff tb tests tools

# glitch threshold: the least DC noise margin of the quiet pins, as a share
# of the supply (runs/noise_margin.txt, doc/plan.rst section 10)
XTALK_THRESHOLD := 0.40
XTALK_HOLDING   := runs/noise_holding.txt

# The ECO's databases are held as they are: make in the ECO's folder builds
# what follows from them, and never their base stages.
ECO_HELD := -o build/fie_part/final.odb -o build/fie_top/final.odb -o build/fie_part/synth.v -o build/fie_top/synth.v
ECO_MAKE  = $(MAKE) --no-print-directory -C $(ECO) $(ECO_HELD) THREADS=$(THREADS)

$(ECO)/root.sum: FORCE
	$(call stamp,eco/eco.mk,$(ECO_LINKS))

$(ECO)/root: $(ECO)/root.sum
	mkdir -p $(ECO_PART) $(ECO_TOP) $(ECO)/runs $(ECO)/build/signoff
	for link in $(ECO_LINKS); do ln -sfn $(CURDIR)/$$link $(ECO)/$$link; done
	cp $(XTALK_HOLDING) runs/flat_timing_f*.csv $(ECO)/runs/
	ln -sfn $(CURDIR)/$(BUILD)/signoff/fie_part-eco $(ECO)/build/signoff/fie_part
	ln -sfn $(CURDIR)/$(BUILD)/signoff/fie_top-eco $(ECO)/build/signoff/fie_top
	touch $@

# The synthesized netlists and their stages, which the equivalence checks
# read, are the base flow's.
$(ECO_PART)/synth.v: $(PART)/synth.v $(ECO)/root
	rm -rf $(ECO_PART)/synth.stages
	cp -r $(PART)/synth.stages $(ECO_PART)/
	cp $< $@

$(ECO_TOP)/synth.v: $(TOP)/synth.v $(ECO)/root
	rm -rf $(ECO_TOP)/synth.stages
	cp -r $(TOP)/synth.stages $(ECO_TOP)/
	cp $< $@

# ----------------------------------------------------------------------------
# Stage 'xtalk', then the base flow's functional repair round
# ----------------------------------------------------------------------------
# eco/xtalk.tcl cures the quiet nets of the base flow's routed database. Its
# stronger reset drivers bring the reset's removal checks closer, so the
# result goes through the base flow's functional repair round on extracted
# wires (flow/common/eco_route.tcl, FLOW_ECO_MODE=func: setup and hold with
# their margins), as the stage 'route' did there, and that round's result is
# the ECO's stage 'final'. The base flow's shift-mode round is left out: it
# repairs shift-mode hold up to the flow's margin of 0.15 ns, and on release
# 1.2's top, whose last setup round left shift paths at 0.11 ns by the
# flow's extraction (sign-off read them met), it added 356 cells that the
# cure does not need. Sign-off times shift mode at both corners.
XTALK_INPUTS := eco/eco.mk eco/xtalk.tcl tests/noise/quiet_nets.tcl tests/noise/glitch.py tests/noise/tool_noise.tcl $(XTALK_HOLDING) $(LAYOUT_COMMON) \
	flow/common/eco_route.tcl

# The router's own estimate (tests/noise/tool_noise.tcl) names one net a
# session; each named net gets a session of the cure of its own, up to
# XTALK_TOOL_ROUNDS.
XTALK_TOOL_ROUNDS := 4

# Pins whose worst setup path the cure's wiring made slower with crosstalk,
# a level at a time: a last session of the cure sizes up the weak drivers of
# large loads on that path and gives their nets double spacing
# (eco/xtalk.tcl, stage 'xtalk_paths'). At the top, the path from the
# first partition's xout_valid[1] into the crossbar, the worst of the timing
# with crosstalk, lost 0.078 ns to the cure's new wires beside it (runs/runs.rst
# section 22.4); its buffer of size 1 driving 0.17 pF to loads 700 um apart
# took 1.7 ns of it.
XTALK_PATHS_fie_part :=
XTALK_PATHS_fie_top  := u_part0/xout_valid[1]

define xtalk_stage
	cd $(ECO) && FLOW_DESIGN=$(1) FLOW_ECO_BASE=$(CURDIR)/$(2) FLOW_XTALK_THRESHOLD=$(XTALK_THRESHOLD) \
	  FLOW_XTALK_CURE=trees FLOW_THREADS=$(ROUTE_THREADS) $(ROUTE) eco/xtalk.tcl > build/$(1)/xtalk.log 2>&1 \
	  || { tail -20 build/$(1)/xtalk.log; exit 1; }
	cd $(ECO) && for round in $$(seq $(XTALK_TOOL_ROUNDS)); do \
	  FLOW_DESIGN=$(1) FLOW_STAGE=xtalk $(PNR) tests/noise/tool_noise.tcl > build/$(1)/xtalk_tool$$round.log 2>&1; \
	  said=$$(grep '^tool_noise:' build/$(1)/xtalk_tool$$round.log) || { tail -20 build/$(1)/xtalk_tool$$round.log; exit 1; }; \
	  echo "$$said"; case "$$said" in *"warns of no reset net"*) break ;; esac; \
	  net=$$(echo "$$said" | sed -n 's/.*the worst \([^ ]*\) at .*/\1/p'); \
	  FLOW_DESIGN=$(1) FLOW_ECO_BASE=$(CURDIR)/$(2) FLOW_XTALK_THRESHOLD=$(XTALK_THRESHOLD) FLOW_XTALK_CURE=trees \
	    FLOW_XTALK_NETS="$$net" FLOW_THREADS=$(ROUTE_THREADS) $(ROUTE) eco/xtalk.tcl > build/$(1)/xtalk_net$$round.log 2>&1 \
	    || { tail -20 build/$(1)/xtalk_net$$round.log; exit 1; }; \
	done
	$(if $(XTALK_PATHS_$(1)),cd $(ECO) && FLOW_DESIGN=$(1) FLOW_ECO_BASE=$(CURDIR)/$(2) FLOW_XTALK_THRESHOLD=$(XTALK_THRESHOLD) \
	  FLOW_XTALK_CURE=trees FLOW_XTALK_PATHS="$(XTALK_PATHS_$(1))" FLOW_THREADS=$(ROUTE_THREADS) $(ROUTE) eco/xtalk.tcl \
	  > build/$(1)/xtalk_paths.log 2>&1 || { tail -20 build/$(1)/xtalk_paths.log; exit 1; })
	cp $(ECO)/build/$(1)/$(if $(XTALK_PATHS_$(1)),xtalk_paths,xtalk).odb $(ECO)/build/$(1)/route.odb
	cd $(ECO) && FLOW_DESIGN=$(1) FLOW_ECO_MODE=func FLOW_THREADS=$(ROUTE_THREADS) $(ROUTE) flow/common/eco_route.tcl \
	  > build/$(1)/eco_route_func.log 2>&1 || { tail -20 build/$(1)/eco_route_func.log; exit 1; }
	cp $(ECO)/build/$(1)/route_func.odb $(ECO)/build/$(1)/final.odb
	cp $(ECO)/build/$(1)/route_func.def $(ECO)/build/$(1)/final.def
	rm -f $(addprefix $(ECO)/build/$(1)/,$(ECO_DATED))
endef

# make in the ECO's folder holds the stage 'final' as it is (ECO_HELD), so
# what follows from it by date alone, the routed netlists, the layout gate's
# figures and the coupling table of the timing with crosstalk, is removed
# with each new stage and built again; what follows by content stamps is
# built again by its stamp.
ECO_DATED := final.v final.logic.v route_func.gate.txt final.gate.txt si_couplings.tsv

$(ECO_PART)/xtalk.sum: $(PART)/final.odb $(ECO)/root FORCE
	$(call stamp,$< $(XTALK_INPUTS) flow/fie_part/setup.tcl constraints/fie_part/func.sdc constraints/fie_part/shift.sdc,$(XTALK_THRESHOLD) $(ROUTE))

$(ECO_PART)/final.odb: $(ECO_PART)/xtalk.sum
	$(call xtalk_stage,fie_part,$(PART)/final.odb)

# The top's stage reads the partition's views from the ECO's partition.
$(ECO_PART)/views/fie_part.lef: $(ECO_PART)/final.odb
	$(ECO_MAKE) build/fie_part/views/fie_part.lef

$(ECO_TOP)/xtalk.sum: $(TOP)/final.odb $(ECO_PART)/views/fie_part.lef FORCE
	$(call stamp,$< $(ECO_PART)/views/*.lib $(ECO_PART)/views/*.arrival $(ECO_PART)/views/*.lef $(XTALK_INPUTS) flow/fie_top/setup.tcl \
	  constraints/fie_top/func.sdc constraints/fie_top/shift.sdc,$(XTALK_THRESHOLD) $(ROUTE))

$(ECO_TOP)/final.odb: $(ECO_TOP)/xtalk.sum
	$(call xtalk_stage,fie_top,$(TOP)/final.odb)

# The GDS, views and routed netlists of both levels, in the ECO's folder.
ECO_VIEWS := build/fie_part/final.gds build/fie_part/views/fie_part.lef build/fie_part/final.v \
	build/fie_top/final.gds build/fie_top/final.v

.PHONY: xtalk-part xtalk-top xtalk-views
xtalk-part: $(ECO_PART)/final.odb
xtalk-top:  $(ECO_TOP)/final.odb
xtalk-views: $(ECO_PART)/final.odb $(ECO_TOP)/final.odb $(ECO_PART)/synth.v $(ECO_TOP)/synth.v
	$(ECO_MAKE) $(ECO_VIEWS)

# ----------------------------------------------------------------------------
# Checks, sign-off and hand-off of the ECO's layouts
# ----------------------------------------------------------------------------
# The project's own checks and the layout gate run in the ECO's folder on
# its layouts, and their records go to runs/eco/. The four-state reset check runs on the RTL,
# which the ECO leaves as it is, and on the ECO's routed netlists. The glitch
# measure and the layout
# tool's estimate must pass there and fail on the base flow's layouts, whose
# glitch record stays in runs/glitch.txt.
XTALK_CHECKS := $(OWN_CHECKS) layout-gate xcheck xcheck-netlist glitch tool-noise

.PHONY: xtalk-checks xtalk-signoff
xtalk-checks: xtalk-views
	@status=0; for check in $(XTALK_CHECKS); do $(ECO_MAKE) $$check || { echo "xtalk-checks: $$check failed"; status=1; }; done; \
	mkdir -p runs/eco; for file in $(ECO)/runs/*.txt $(ECO)/runs/*.csv; do \
	  case $$file in */noise_holding.txt|*/flat_timing_f*.csv) ;; *) cp $$file runs/eco/ ;; esac; done; \
	for check in glitch tool-noise; do \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/$$check.base.log 2>&1; then \
	    echo "xtalk-checks: FAIL, $$check passed on the base flow's layouts"; status=1; \
	  elif grep -Eq '^(glitch|tool_noise): .*FAIL' $(BUILD)/$$check.base.log; then \
	    echo "xtalk-checks: $$check failed on the base flow's layouts, as it must"; \
	  else echo "xtalk-checks: FAIL, $$check on the base flow's layouts failed for another reason"; tail -5 $(BUILD)/$$check.base.log; status=1; fi; \
	done; exit $$status

xtalk-signoff: xtalk-views
	@status=0; \
	$(SIGNOFF) run signoff/fie_part_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/fie_top_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# The hand-off views of a release are the ECO's.
.PHONY: xtalk-handoff
xtalk-handoff: xtalk-views
	$(ECO_MAKE) base-handoff
	rm -rf $(HANDOFF)
	cp -r $(ECO)/build/handoff $(HANDOFF)

# ----------------------------------------------------------------------------
# Timing with crosstalk on the ECO's layouts
# ----------------------------------------------------------------------------
# make si-timing (doc/plan.rst, section 11) in the ECO's folder, with the
# couplings of all nets, of the clock nets alone and of the data nets alone,
# and the planted run; the records go to runs/eco/. The check misses on
# these layouts (a listed miss, runs/runs.rst section 18), so the target
# fails while it does.
.PHONY: si-timing-eco
si-timing-eco: xtalk-views
	@status=0; for nets in all clock data; do $(ECO_MAKE) si-timing SI_NETS=$$nets || status=1; done; \
	$(ECO_MAKE) si-timing-planted || status=1; \
	mkdir -p runs/eco; cp $(ECO)/runs/si_timing.*.txt $(ECO)/runs/si_planted.txt runs/eco/; \
	exit $$status
