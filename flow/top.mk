# Make rules of the top level and of the slice's hand-off views.
# Included from the Makefile, or run alone: make -f flow/top.mk top-place

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := srv6_encap
TOP_OUT := build/$(TOP)
TOP_LOGS := $(TOP_OUT)/logs
TOP_NETLIST := $(TOP_OUT)/synth.v
TOP_SYNTH_SCRIPT ?= flow/scripts/synth.tcl

# The slice's database that the views come from, and its extracted parasitics
SLICE_DB ?= build/encap_slice/final.odb
SLICE_SPEF ?= build/encap_slice/final.spef
SLICE_GDS ?= build/encap_slice/final.gds
SLICE_FEED ?= build/encap_slice/reports/power_sources.toml
SLICE_COPY := $(TOP_OUT)/slice
SLICE_VIEWS := build/encap_slice/views
SLICE_LIBS := $(foreach corner,slow fast typical,$(SLICE_VIEWS)/encap_slice_$(corner).lib)

TOP_OPENROAD := openroad -no_init -threads 8 -exit
TOP_ENV := TMPDIR=/tmp QT_QPA_PLATFORM=offscreen FLOW_SETTINGS=flow/top_settings.tcl OUT=$(TOP_OUT)

# A tool run with its log, and its wall time and peak memory in times.txt; on failure
# the log's end is shown
top_run = /usr/bin/time -f "$(2) %e s %M kB" -a -o $(TOP_LOGS)/times.txt env $(1) > $(TOP_LOGS)/$(2).log 2>&1 || { tail -n 30 $(TOP_LOGS)/$(2).log; exit 1; }

.PHONY: top-synth slice-views top-floorplan top-place top-cts top-grt top-route top-eco top-repair top-final top-gds \
  top-final-report top-views top flat-timing flat-timing-final FORCE
FORCE:

# Inputs of each stage, hashed by content
TOP_RTL := designs/$(TOP).json $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv))
TOP_COMMON := flow/settings.tcl flow/top_settings.tcl flow/scripts/load.tcl
top_synth_inputs := $(TOP_RTL) $(TOP_SYNTH_SCRIPT)
slice_copy_inputs := $(SLICE_DB) $(SLICE_SPEF) $(SLICE_GDS) $(SLICE_FEED)
slice_views_inputs := flow/settings.tcl flow/scripts/load.tcl flow/scripts/abstract.tcl flow/scripts/slice_view_timing.tcl \
  flow/scripts/view_checks.tcl constraints/encap_slice.func.sdc
top_floorplan_inputs := $(TOP_COMMON) flow/scripts/top_floorplan.tcl $(SLICE_VIEWS)/encap_slice.lef
top_pdn_inputs := $(TOP_COMMON) flow/scripts/top_pdn.tcl
top_place_inputs := $(TOP_COMMON) flow/scripts/top_place.tcl constraints/$(TOP).func.sdc $(SLICE_LIBS)
top_cts_inputs := $(TOP_COMMON) flow/scripts/top_cts.tcl flow/scripts/top_hold.tcl constraints/$(TOP).shift.sdc constraints/$(TOP).func.sdc $(SLICE_LIBS) $(SLICE_VIEWS)/encap_slice_slow.insertion
top_grt_inputs := $(TOP_COMMON) flow/scripts/top_grt.tcl constraints/$(TOP).func.sdc
top_route_inputs := $(TOP_COMMON) flow/scripts/top_route.tcl
top_eco_inputs := $(TOP_COMMON) flow/scripts/extract.tcl flow/scripts/top_eco.tcl flow/scripts/top_eco_shift.tcl flow/scripts/route_hold.tcl \
  constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc
top_repair_inputs := $(TOP_COMMON) flow/scripts/extract.tcl flow/scripts/top_eco_repair.tcl flow/scripts/route_hold.tcl \
  constraints/$(TOP).func.sdc
top_final_inputs := $(TOP_COMMON) flow/scripts/fill.tcl
top_gds_inputs := flow/settings.tcl flow/top_settings.tcl flow/scripts/stream.sh $(SLICE_VIEWS)/encap_slice.gds
top_final_report_inputs := $(TOP_COMMON) flow/scripts/extract.tcl flow/scripts/final_report.tcl constraints/$(TOP).func.sdc
top_views_inputs := $(TOP_COMMON) flow/scripts/abstract.tcl flow/scripts/top_view_timing.tcl flow/scripts/view_checks.tcl constraints/$(TOP).func.sdc \
  constraints/$(TOP).shift.sdc flow/scripts/top_view_arcs.tcl
flat_timing_inputs := flow/settings.tcl flow/top_settings.tcl scripts/flat_timing.tcl scripts/port_reference.tcl \
  constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc

# A stage reruns when the content of its inputs changes, never for a date alone:
# its stamp is rewritten only when the hash differs from the one stored.
top_content_hash = $(shell sha256sum $(1) 2>&1 | sha256sum | cut -c1-64)

$(TOP_OUT)/%.sha256: FORCE
	@mkdir -p $(TOP_LOGS)
	@echo '$(call top_content_hash,$($*_inputs))' | cmp -s - $@ || echo '$(call top_content_hash,$($*_inputs))' > $@

# A stamp whose inputs this file builds is hashed after they are built. Hashed
# before, the first run would store the old views' hash and the next run would
# redo every stage from the floorplan.
$(TOP_OUT)/top_floorplan.sha256 $(TOP_OUT)/top_place.sha256 $(TOP_OUT)/top_cts.sha256 \
  $(TOP_OUT)/top_gds.sha256: $(SLICE_VIEWS)/encap_slice.lef

# Synthesis, with each slice a black box
top-synth: $(TOP_NETLIST)
$(TOP_NETLIST): $(TOP_OUT)/top_synth.sha256
	$(call top_run,DESIGN=$(TOP) OUT=$(TOP_OUT) TMPDIR=/tmp yosys -c $(TOP_SYNTH_SCRIPT),1_synth)

# The slice's database, copied so that the slice's flow can move on meanwhile
$(SLICE_COPY)/encap_slice.odb: $(TOP_OUT)/slice_copy.sha256
	@mkdir -p $(SLICE_COPY)
	cp $(SLICE_DB) $@
	cp $(SLICE_SPEF) $(SLICE_COPY)/encap_slice.spef
	cp $(SLICE_GDS) $(SLICE_COPY)/encap_slice.gds
	cp $(SLICE_FEED) $(SLICE_COPY)/power_sources.toml

# Slice views: LEF, and Liberty in one session a corner with the slice's derates in
# its setup and hold values (flow/scripts/slice_view_timing.tcl), with the slice's
# netlist and its parasitics for flat timing. The LEF's supply stripes are cut at the
# feed points of the slice's own drop analysis.
slice-views: $(SLICE_VIEWS)/encap_slice.lef
$(SLICE_VIEWS)/encap_slice.lef: $(SLICE_COPY)/encap_slice.odb $(TOP_OUT)/slice_views.sha256
	@mkdir -p $(SLICE_VIEWS)
	for corner in slow fast typical; do \
	  $(call top_run,CORNER=$$corner OUT=$(SLICE_COPY) VIEW_DB=$< VIEW_SPEF=$(SLICE_COPY)/encap_slice.spef VIEWS=$(SLICE_VIEWS) PARASITICS=$(SLICE_COPY) \
	    SUPPLY_FEED_POINTS=$(SLICE_COPY)/power_sources.toml VIEW_TIMING=flow/scripts/slice_view_timing.tcl \
	    $(TOP_OPENROAD) flow/scripts/abstract.tcl,1_views_$$corner); \
	done
	grep -h '^view timing' $(TOP_LOGS)/1_views_*.log
	cp $(SLICE_COPY)/encap_slice.gds $(SLICE_COPY)/encap_slice.spef $(SLICE_VIEWS)/
	cp $(SLICE_COPY)/encap_slice.v $(SLICE_VIEWS)/
	cp constraints/encap_slice.func.sdc constraints/encap_slice.shift.sdc $(SLICE_VIEWS)/

# Floorplan: scan swap, column of slices, taps and pins, then the power grid
top-floorplan: $(TOP_OUT)/2_floorplan.odb
# The slice's views count by content, through the stamps
$(TOP_OUT)/2_1_floorplan.odb: $(TOP_NETLIST) $(TOP_OUT)/top_floorplan.sha256 | $(SLICE_VIEWS)/encap_slice.lef
	$(call top_run,$(TOP_ENV) NETLIST=$(TOP_NETLIST) $(TOP_OPENROAD) flow/scripts/top_floorplan.tcl,2_1_floorplan)
$(TOP_OUT)/2_floorplan.odb: $(TOP_OUT)/2_1_floorplan.odb $(TOP_OUT)/top_pdn.sha256
	$(call top_run,$(TOP_ENV) $(TOP_OPENROAD) flow/scripts/top_pdn.tcl,2_2_pdn)

# Placement: column repeaters, the top logic in the south strip, port buffers
top-place: $(TOP_OUT)/3_place.odb
$(TOP_OUT)/3_place.odb: $(TOP_OUT)/2_floorplan.odb $(TOP_OUT)/top_place.sha256 | $(SLICE_VIEWS)/encap_slice.lef
	$(call top_run,$(TOP_ENV) $(TOP_OPENROAD) flow/scripts/top_place.tcl,3_place)

# Clock tree: the top's registers and the column trunk to the slices
top-cts: $(TOP_OUT)/4_cts.odb
$(TOP_OUT)/4_cts.odb: $(TOP_OUT)/3_place.odb $(TOP_OUT)/top_cts.sha256
	$(call top_run,$(TOP_ENV) $(TOP_OPENROAD) flow/scripts/top_cts.tcl,4_1_cts)
	cat $(TOP_OUT)/reports/cts_summary.txt
	$(call top_run,$(TOP_ENV) HOLD_MODE=func HOLD_CORNER=fast HOLD_IN=$(TOP_OUT)/4_1_tree.odb HOLD_OUT=$(TOP_OUT)/4_2_hold.odb \
	  $(TOP_OPENROAD) flow/scripts/top_hold.tcl,4_2_hold_func)
	$(call top_run,$(TOP_ENV) HOLD_MODE=func HOLD_CORNER=slow HOLD_IN=$(TOP_OUT)/4_2_hold.odb HOLD_OUT=$(TOP_OUT)/4_2_hold_slow.odb \
	  $(TOP_OPENROAD) flow/scripts/top_hold.tcl,4_2_hold_func_slow)
	$(call top_run,$(TOP_ENV) HOLD_MODE=shift HOLD_IN=$(TOP_OUT)/4_2_hold_slow.odb HOLD_OUT=$@ \
	  $(TOP_OPENROAD) flow/scripts/top_hold.tcl,4_3_hold_shift)
	grep -h '^worst' $(TOP_LOGS)/4_2_hold_func.log $(TOP_LOGS)/4_2_hold_func_slow.log $(TOP_LOGS)/4_3_hold_shift.log

# Routing
top-grt: $(TOP_OUT)/5_1_grt.odb
$(TOP_OUT)/5_1_grt.odb: $(TOP_OUT)/4_cts.odb $(TOP_OUT)/top_grt.sha256
	$(call top_run,$(TOP_ENV) $(TOP_OPENROAD) flow/scripts/top_grt.tcl,5_1_grt)
	cat $(TOP_OUT)/reports/grt_summary.txt
top-route: $(TOP_OUT)/5_2_route.odb
$(TOP_OUT)/5_2_route.odb: $(TOP_OUT)/5_1_grt.odb $(TOP_OUT)/top_route.sha256
	$(call top_run,$(TOP_ENV) $(TOP_OPENROAD) flow/scripts/top_route.tcl,5_2_route)

# Last timing fixes on the routed database, on its extracted parasitics. Hold in
# mode shift is timed in a session of its own and mended with mode func's.
top-eco: $(TOP_OUT)/5_3_eco.odb
$(TOP_OUT)/5_3_eco.odb: $(TOP_OUT)/5_2_route.odb $(TOP_OUT)/top_eco.sha256
	$(call top_run,$(TOP_ENV) EXTRACT_ODB=$(TOP_OUT)/5_2_route.odb EXTRACT_SPEF=$(TOP_OUT)/5_2_route.spef $(TOP_OPENROAD) flow/scripts/extract.tcl,5_3_extract)
	$(call top_run,$(TOP_ENV) $(TOP_OPENROAD) flow/scripts/top_eco_shift.tcl,5_3_eco_shift)
	$(call top_run,$(TOP_ENV) $(TOP_OPENROAD) flow/scripts/top_eco.tcl,5_3_eco)

# Last slews and rule faults. The check lists the faults that the routed top does
# not have and those against a supply net, and fails while there are any; the
# repair resizes drivers over their slew limit and routes the faults' nets again.
# A round whose check lists the same faults as the one before has changed nothing:
# the router put them back where they were, and they are left to sign-off's own
# rule check, which in the fourth build counted none of the two so left. A short is
# never left: sign-off counts every one.
top-repair: $(TOP_OUT)/5_4_repair.odb
REPAIR_ENV := $(TOP_ENV) REPAIR_STEP=check REPAIR_CHECK_BASE=$(TOP_OUT)/reports/repair_base.rpt
$(TOP_OUT)/reports/repair_base.rpt: $(TOP_OUT)/5_2_route.odb $(TOP_OUT)/top_repair.sha256
	$(call top_run,$(TOP_ENV) REPAIR_STEP=check REPAIR_CHECK_DB=$(TOP_OUT)/5_2_route.odb \
	  REPAIR_CHECK_REPORT=$@ $(TOP_OPENROAD) flow/scripts/top_eco_repair.tcl,5_4_check_base)
$(TOP_OUT)/5_4_repair.odb: $(TOP_OUT)/5_3_eco.odb $(TOP_OUT)/reports/repair_base.rpt $(TOP_OUT)/top_repair.sha256
	cp $(TOP_OUT)/5_3_eco.odb $(TOP_OUT)/5_4_repair_in.odb
	for round in 0 1 2 3; do \
	  rm -f $(TOP_OUT)/reports/repair_check_$$round.rpt.targets; \
	  /usr/bin/time -f "5_4_check_$$round %e s %M kB" -a -o $(TOP_LOGS)/times.txt env $(REPAIR_ENV) \
	    REPAIR_CHECK_DB=$(TOP_OUT)/5_4_repair_in.odb REPAIR_CHECK_REPORT=$(TOP_OUT)/reports/repair_check_$$round.rpt \
	    $(TOP_OPENROAD) flow/scripts/top_eco_repair.tcl > $(TOP_LOGS)/5_4_check_$$round.log 2>&1; \
	  status=$$?; \
	  grep '^repair check' $(TOP_LOGS)/5_4_check_$$round.log | tail -n 12; \
	  grep -q '^repair check: .* faults not in' $(TOP_LOGS)/5_4_check_$$round.log || { tail -n 20 $(TOP_LOGS)/5_4_check_$$round.log; exit 1; }; \
	  if [ $$status -eq 0 ] && [ $$round -gt 0 ]; then mv $(TOP_OUT)/5_4_repair_in.odb $@; exit 0; fi; \
	  if [ $$round -gt 0 ] && cmp -s $(TOP_OUT)/reports/repair_check_$$round.rpt.targets \
	      $(TOP_OUT)/reports/repair_check_$$((round - 1)).rpt.targets; then \
	    echo "repair: the router put the same faults back, left to sign-off's rule check:"; \
	    cat $(TOP_OUT)/reports/repair_check_$$round.rpt.targets; \
	    if grep -q '^Short' $(TOP_OUT)/reports/repair_check_$$round.rpt.targets; then echo "repair: a short is left"; exit 1; fi; \
	    mv $(TOP_OUT)/5_4_repair_in.odb $@; exit 0; \
	  fi; \
	  if [ $$round -eq 3 ]; then echo "repair: rule faults left after three repairs"; exit 1; fi; \
	  $(call top_run,$(TOP_ENV) EXTRACT_ODB=$(TOP_OUT)/5_4_repair_in.odb EXTRACT_SPEF=$(TOP_OUT)/5_4_repair_in.spef \
	    $(TOP_OPENROAD) flow/scripts/extract.tcl,5_4_extract_$$round); \
	  $(call top_run,$(TOP_ENV) REPAIR_STEP=repair REPAIR_DB=$(TOP_OUT)/5_4_repair_in.odb REPAIR_SPEF=$(TOP_OUT)/5_4_repair_in.spef \
	    REPAIR_TARGETS=$(TOP_OUT)/reports/repair_check_$$round.rpt.targets REPAIR_OUT=$(TOP_OUT)/5_4_repair_in.odb \
	    $(TOP_OPENROAD) flow/scripts/top_eco_repair.tcl,5_4_repair_$$round); \
	  grep '^repair' $(TOP_LOGS)/5_4_repair_$$round.log | grep -v ' as ' ; \
	done

# Fill, GDS with the slice's own GDS, and the final figures
top-final: $(TOP_OUT)/final.odb
$(TOP_OUT)/final.odb: $(TOP_OUT)/5_4_repair.odb $(TOP_OUT)/top_final.sha256
	$(call top_run,$(TOP_ENV) FILL_DB=$(TOP_OUT)/5_4_repair.odb $(TOP_OPENROAD) flow/scripts/fill.tcl,6_1_fill)
top-gds: $(TOP_OUT)/final.gds
$(TOP_OUT)/final.gds: $(TOP_OUT)/final.odb $(TOP_OUT)/top_gds.sha256
	$(call top_run,$(TOP_ENV) flow/scripts/stream.sh,6_2_gds)
top-final-report: $(TOP_OUT)/6_report.done
$(TOP_OUT)/6_report.done: $(TOP_OUT)/final.odb $(TOP_OUT)/top_final_report.sha256
	$(call top_run,$(TOP_ENV) EXTRACT_ODB=$(TOP_OUT)/final.odb EXTRACT_SPEF=$(TOP_OUT)/final.spef $(TOP_OPENROAD) flow/scripts/extract.tcl,6_3_extract)
	$(call top_run,$(TOP_ENV) $(TOP_OPENROAD) flow/scripts/final_report.tcl,6_3_report)
	cat $(TOP_OUT)/reports/final_summary.txt
	touch $@

# Hand-off views of the top: LEF, Liberty in one session a corner, netlist, SPEF,
# SDC and GDS. The Liberty session times the control registers on clk_core, so
# that the AXI ports get arcs against clk, and writes its setup and hold values with
# the constraints' derates (flow/scripts/top_view_timing.tcl). A second session a
# corner times the routed top with the slices' netlists and parasitics, writes the
# setup and hold values and the latest clock-to-output arcs into the late library
# and the earliest arcs into the early one (flow/scripts/top_view_arcs.tcl).
TOP_VIEWS := $(TOP_OUT)/views
TOP_STA := sta -no_init -threads 8 -exit
top-views: $(TOP_VIEWS)/$(TOP).lef
$(TOP_VIEWS)/$(TOP).lef: $(TOP_OUT)/6_report.done $(TOP_OUT)/final.gds $(TOP_OUT)/top_views.sha256
	@mkdir -p $(TOP_VIEWS)
	for corner in slow fast typical; do \
	  $(call top_run,$(TOP_ENV) CORNER=$$corner VIEW_DB=$(TOP_OUT)/final.odb VIEW_SPEF=$(TOP_OUT)/final.spef VIEWS=$(TOP_VIEWS) PARASITICS=$(TOP_VIEWS) \
	    VIEW_TIMING=flow/scripts/top_view_timing.tcl $(TOP_OPENROAD) flow/scripts/abstract.tcl,7_views_$$corner); \
	  $(call top_run,$(TOP_ENV) CORNER=$$corner VIEWS=$(TOP_VIEWS) SLICE_NETLIST=$(SLICE_COPY)/encap_slice.v \
	    SLICE_SPEF=$(SLICE_COPY)/encap_slice.$$corner.spef $(TOP_STA) flow/scripts/top_view_arcs.tcl,7_view_arcs_$$corner); \
	done
	grep -h '^view timing' $(TOP_LOGS)/7_views_*.log
	grep -h '^view' $(TOP_LOGS)/7_view_arcs_*.log
	cp $(TOP_OUT)/final.gds $(TOP_VIEWS)/$(TOP).gds
	cp $(TOP_OUT)/final.spef $(TOP_VIEWS)/$(TOP).spef
	cp constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc $(TOP_VIEWS)/

top: top-gds top-final-report top-views

# Flat timing across the hierarchy on the placed top: setup and hold at SS, hold at FF.
# Both corners run, and the rule fails if either does.
flat-timing: $(TOP_OUT)/3_place.odb $(TOP_OUT)/flat_timing.sha256
	failed=0; \
	for corner in slow fast; do \
	  FLAT_CORNER=$$corner OUT=$(TOP_OUT) sta -no_init -exit scripts/flat_timing.tcl > $(TOP_LOGS)/3_flat_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(flat|parasitics|worst|FAIL|PASS)' $(TOP_LOGS)/3_flat_$$corner.log; \
	done; \
	exit $$failed

# Flat timing of the routed top with each slice copy's extracted parasitics, in both
# modes: setup and hold at SS, hold at FF
flat-timing-final: $(TOP_OUT)/6_report.done $(SLICE_VIEWS)/encap_slice.lef $(TOP_OUT)/flat_timing.sha256
	failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(TOP_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(TOP_OPENROAD) scripts/port_reference.tcl \
	      > $(TOP_LOGS)/7_reference_$${mode}_$$corner.log 2>&1 || { tail -n 20 $(TOP_LOGS)/7_reference_$${mode}_$$corner.log; exit 1; }; \
	    FLAT_STAGE=final FLAT_MODE=$$mode FLAT_CORNER=$$corner OUT=$(TOP_OUT) sta -no_init -exit scripts/flat_timing.tcl \
	      > $(TOP_LOGS)/7_flat_$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -E '^(flat|parasitics|worst|FAIL|PASS)' $(TOP_LOGS)/7_flat_$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$failed

# Mean clock arrival at the top's and the slices' registers at the tree stage and on
# each routed stage, with the stage's extraction, for the record of the tree's
# insertion delay. The tree stage is timed with a clock wire of 0.0163 kohm/um and
# M5's 0.1716 fF/um, fitted on the second clean build of release 1.1: 570.6 ps at
# the top's registers and 385.5 ps at the slices' pins at SS, against 570.7 and
# 384.9 ps on its detailed route. The tree itself is built on M5's 0.0193 kohm/um.
CLOCK_INSERTION_RC := 0.0163 0.171593
.PHONY: clock-insertion
clock-insertion: $(TOP_OUT)/6_report.done
	$(call top_run,$(TOP_ENV) INSERTION_DB=$(TOP_OUT)/4_cts.odb INSERTION_CLOCK_RC="$(CLOCK_INSERTION_RC)" \
	  openroad -no_init -threads 2 -exit scripts/clock_insertion.tcl,9_insertion_4_cts)
	for stage in 5_2_route 5_3_eco 5_4_repair final; do \
	  spef=$(TOP_OUT)/$$stage.spef; \
	  if [ -f $$spef ]; then spef_env=INSERTION_SPEF=$$spef; else spef_env=; fi; \
	  $(call top_run,$(TOP_ENV) INSERTION_DB=$(TOP_OUT)/$$stage.odb $$spef_env \
	    openroad -no_init -threads 2 -exit scripts/clock_insertion.tcl,9_insertion_$$stage); \
	done
	grep -h '^clock insertion' $(TOP_LOGS)/9_insertion_*.log

# Hand-off to chip integration: the top's views of one revision, with a manifest of
# sizes and checksums and the commit they came from. One extraction serves every
# corner (the kit's extraction rules have one corner), so each corner's SPEF is the
# same file under its corner's name.
HANDOFF_REVISION ?= base
HANDOFF := build/handoff/$(HANDOFF_REVISION)
HANDOFF_SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json
.PHONY: handoff
handoff: $(TOP_VIEWS)/$(TOP).lef
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TOP_VIEWS)/$(TOP).gds $(TOP_VIEWS)/$(TOP).lef $(TOP_VIEWS)/$(TOP).v $(HANDOFF)/
	for corner in slow typical fast; do \
	  cp $(TOP_VIEWS)/$(TOP)_$$corner.lib $(TOP_VIEWS)/$(TOP)_$${corner}_early.lib $(HANDOFF)/; \
	  cp $(TOP_VIEWS)/$(TOP).$$corner.spef $(HANDOFF)/; \
	done
	for mode in func shift; do \
	  $(call top_run,$(TOP_ENV) HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF)/$(TOP).$$mode.sdc HANDOFF_SIGNOFF_REPORT=$(HANDOFF_SIGNOFF_REPORT) \
	    $(TOP_OPENROAD) scripts/write_handoff_sdc.tcl,8_handoff_sdc_$$mode); \
	done
	python3 scripts/manifest.py $(HANDOFF) $(HANDOFF_REVISION)
