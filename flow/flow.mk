# Physical flow, one database per stage
PYTHON ?= python3
FLOW_DIR := build/flow
FLOW_MACROS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
RTL_FILES := $(shell $(PYTHON) flow/design_files.py)
MACRO_VIEWS := $(foreach macro,$(FLOW_MACROS),$(FLOW_DIR)/macros/$(macro).lef $(FLOW_DIR)/macros/$(macro)_TT_1p8V_25C.lib)
OPENROAD := openroad -exit -no_init -threads 8
FLOW_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach macro,$(FLOW_MACROS),$(FLOW_DIR)/macros/$(macro).lef)
FLOW_GDS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(foreach macro,$(FLOW_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)
PYTHON_EXE ?= python3

.PHONY: synth floorplan pdn scan gpl flow-gpl place flow-place stitch cts grt route eco eco-fix eco-route eco-final eco-buffer eco-close final gds gds-image sram-paths sram-paths-bad flow pin-orders check-floorplan check-floorplan-bad

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
gpl: $(FLOW_DIR)/gpl.odb
flow-gpl: gpl
place: $(FLOW_DIR)/place.odb
flow-place: place
stitch: $(FLOW_DIR)/stitch.odb
cts: $(FLOW_DIR)/cts.odb
grt: $(FLOW_DIR)/grt.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
eco-fix: $(FLOW_DIR)/eco_fix.odb
eco-route: $(FLOW_DIR)/eco_route.odb
eco-final: $(FLOW_DIR)/eco_final.odb
eco-buffer: $(FLOW_DIR)/eco_buffer.odb
eco-close: $(FLOW_DIR)/eco_close.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
flow: gds

# Content stamps
# A stage reruns only when the content of its inputs changes, not their
# dates, because the checkout is laid anew. Its stamp holds the inputs'
# checksums and is rewritten only when one of them differs.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Step of a stage with its log, whose end is shown on failure; the stage's
# output is then removed, so that the next run repeats it
define run_stage
	@echo "flow: $(1)"
	@$(2) > $(FLOW_DIR)/$(1).log 2>&1 || (tail -40 $(FLOW_DIR)/$(1).log; rm -f $@; false)
endef

# Macro views
$(FLOW_DIR)/macros.inputs: FORCE
	$(call content_stamp,flow/macro_views.tcl)

$(MACRO_VIEWS) &: $(FLOW_DIR)/macros.inputs
	$(call run_stage,macros,tclsh flow/macro_views.tcl $(FLOW_DIR)/macros $(FLOW_MACROS))

# Synthesis
$(FLOW_DIR)/synth.inputs: FORCE
	$(call content_stamp,$(RTL_FILES) flow/synth.tcl)

$(FLOW_DIR)/synth.v $(FLOW_DIR)/synchronizers.txt &: $(FLOW_DIR)/synth.inputs
	$(call run_stage,synth,MACROS="$(FLOW_MACROS)" RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl)
	@cat $(FLOW_DIR)/synth_cells.txt

# Floorplan
$(FLOW_DIR)/floorplan.inputs: FORCE $(FLOW_DIR)/synth.v $(MACRO_VIEWS)
	$(call content_stamp,$(FLOW_DIR)/synth.v $(FLOW_DIR)/synchronizers.txt $(MACRO_VIEWS) \
		flow/floorplan.tcl flow/settings.tcl flow/pin_order.cfg)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

# Power grid
$(FLOW_DIR)/pdn.inputs: FORCE $(FLOW_DIR)/floorplan.odb
	$(call content_stamp,$(FLOW_DIR)/floorplan.odb flow/pdn.tcl flow/settings.tcl)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.inputs
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

# Scan flops
$(FLOW_DIR)/scan.inputs: FORCE $(FLOW_DIR)/pdn.odb
	$(call content_stamp,$(FLOW_DIR)/pdn.odb flow/scan.tcl flow/settings.tcl)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.inputs
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)

# Global placement, legalized without repair
$(FLOW_DIR)/gpl.inputs: FORCE $(FLOW_DIR)/scan.odb
	$(call content_stamp,$(FLOW_DIR)/scan.odb flow/gpl.tcl flow/settings.tcl $(wildcard flow/sdc/*.sdc))

$(FLOW_DIR)/gpl.odb: $(FLOW_DIR)/gpl.inputs
	$(call run_stage,gpl,$(OPENROAD) flow/gpl.tcl)

# Repair and legal placement
$(FLOW_DIR)/place.inputs: FORCE $(FLOW_DIR)/gpl.odb
	$(call content_stamp,$(FLOW_DIR)/gpl.odb flow/place.tcl flow/report_timing.tcl flow/layout_image.py \
		flow/settings.tcl $(wildcard flow/sdc/*.sdc))

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.inputs
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)
	$(call run_stage,place_func,STAGE=place MODE=func $(OPENROAD) flow/report_timing.tcl)
	$(call run_stage,place_shift,STAGE=place MODE=shift $(OPENROAD) flow/report_timing.tcl)
	@cat $(FLOW_DIR)/place_func_slack.txt $(FLOW_DIR)/place_shift_slack.txt
	$(call run_stage,place_image,$(PYTHON) flow/layout_image.py $(FLOW_DIR)/place.def $(FLOW_DIR)/place.png $(FLOW_LEFS))

# Scan chains stitched by location
$(FLOW_DIR)/stitch.inputs: FORCE $(FLOW_DIR)/place.odb
	$(call content_stamp,$(FLOW_DIR)/place.odb flow/stitch.tcl flow/settings.tcl)

$(FLOW_DIR)/stitch.odb $(FLOW_DIR)/scan_chains.json &: $(FLOW_DIR)/stitch.inputs
	$(call run_stage,stitch,$(OPENROAD) flow/stitch.tcl)

# Clock trunk, trees and repair
$(FLOW_DIR)/cts.inputs: FORCE $(FLOW_DIR)/stitch.odb
	$(call content_stamp,$(FLOW_DIR)/stitch.odb flow/cts.tcl flow/settings.tcl $(wildcard flow/sdc/*.sdc))

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.inputs
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)
	$(call run_stage,cts_func,STAGE=cts MODE=func $(OPENROAD) flow/report_timing.tcl)
	$(call run_stage,cts_shift,STAGE=cts MODE=shift $(OPENROAD) flow/report_timing.tcl)
	@cat $(FLOW_DIR)/cts_func_slack.txt $(FLOW_DIR)/cts_shift_slack.txt

# Global route
$(FLOW_DIR)/grt.inputs: FORCE $(FLOW_DIR)/cts.odb
	$(call content_stamp,$(FLOW_DIR)/cts.odb flow/grt.tcl flow/settings.tcl $(wildcard flow/sdc/*.sdc))

$(FLOW_DIR)/grt.odb $(FLOW_DIR)/grt.guide &: $(FLOW_DIR)/grt.inputs
	$(call run_stage,grt,$(OPENROAD) flow/grt.tcl)

# Detailed route
$(FLOW_DIR)/route.inputs: FORCE $(FLOW_DIR)/grt.odb
	$(call content_stamp,$(FLOW_DIR)/grt.odb $(FLOW_DIR)/grt.guide flow/route.tcl flow/settings.tcl)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.inputs
	$(call run_stage,route,$(OPENROAD) flow/route.tcl)

# ECO on the routed database: repair on extracted parasitics, and the
# changed nets routed again
$(FLOW_DIR)/eco.inputs: FORCE $(FLOW_DIR)/route.odb
	$(call content_stamp,$(FLOW_DIR)/route.odb flow/eco.tcl flow/eco_common.tcl flow/extract.tcl \
		flow/settings.tcl $(wildcard flow/sdc/*.sdc))

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.inputs
	$(call run_stage,eco,$(OPENROAD) flow/eco.tcl)

# What the ECO stage left, repaired on the parasitics of its own route
$(FLOW_DIR)/eco_fix.inputs: FORCE $(FLOW_DIR)/eco.odb
	$(call content_stamp,$(FLOW_DIR)/eco.odb flow/eco_fix.tcl flow/eco_common.tcl flow/extract.tcl \
		flow/settings.tcl $(wildcard flow/sdc/*.sdc))

$(FLOW_DIR)/eco_fix.odb: $(FLOW_DIR)/eco_fix.inputs
	$(call run_stage,eco_fix,$(OPENROAD) flow/eco_fix.tcl)

# The nets that the first ECO stage left without a wire, routed
$(FLOW_DIR)/eco_route.inputs: FORCE $(FLOW_DIR)/eco_fix.odb
	$(call content_stamp,$(FLOW_DIR)/eco_fix.odb flow/eco_route.tcl flow/eco_common.tcl flow/extract.tcl \
		flow/settings.tcl $(wildcard flow/sdc/*.sdc))

$(FLOW_DIR)/eco_route.odb: $(FLOW_DIR)/eco_route.inputs
	$(call run_stage,eco_route,$(OPENROAD) flow/eco_route.tcl)

# Trunk end, read clocks, and two repair rounds on the parasitics of the
# routes before them
$(FLOW_DIR)/eco_final.inputs: FORCE $(FLOW_DIR)/eco_route.odb
	$(call content_stamp,$(FLOW_DIR)/eco_route.odb flow/eco_final.tcl flow/eco_common.tcl flow/extract.tcl \
		flow/settings.tcl $(wildcard flow/sdc/*.sdc))

$(FLOW_DIR)/eco_final.odb: $(FLOW_DIR)/eco_final.inputs
	$(call run_stage,eco_final,$(OPENROAD) flow/eco_final.tcl)

# Buffers for the nets near their limits on the extraction, and for heavy
# drivers on the worst setup paths, in rounds until none is left
$(FLOW_DIR)/eco_buffer.inputs: FORCE $(FLOW_DIR)/eco_final.odb
	$(call content_stamp,$(FLOW_DIR)/eco_final.odb flow/eco_buffer.tcl flow/eco_common.tcl flow/extract.tcl \
		flow/settings.tcl $(wildcard flow/sdc/*.sdc))

$(FLOW_DIR)/eco_buffer.odb: $(FLOW_DIR)/eco_buffer.inputs
	$(call run_stage,eco_buffer,$(OPENROAD) flow/eco_buffer.tcl)

# Input port nets near their slew limit buffered beside their pins, and hold
# repaired with the interface references that the extraction gives
$(FLOW_DIR)/eco_close.inputs: FORCE $(FLOW_DIR)/eco_buffer.odb
	$(call content_stamp,$(FLOW_DIR)/eco_buffer.odb flow/eco_close.tcl flow/eco_common.tcl flow/extract.tcl \
		flow/settings.tcl $(wildcard flow/sdc/*.sdc))

$(FLOW_DIR)/eco_close.odb: $(FLOW_DIR)/eco_close.inputs
	$(call run_stage,eco_close,$(OPENROAD) flow/eco_close.tcl)

# Filler and the final database, netlist and DEF, from the last ECO stage's
# database (FINAL_SOURCE=route takes the route's, as release 1.0 did)
FINAL_SOURCE ?= eco_close
$(FLOW_DIR)/final.inputs: FORCE $(FLOW_DIR)/$(FINAL_SOURCE).odb
	$(call content_stamp,$(FLOW_DIR)/$(FINAL_SOURCE).odb flow/final.tcl flow/settings.tcl)

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(FLOW_DIR)/final.inputs
	$(call run_stage,final,FINAL_SOURCE=$(FINAL_SOURCE) $(OPENROAD) flow/final.tcl)
	$(call run_stage,final_image,$(PYTHON) flow/layout_image.py $(FLOW_DIR)/final.def $(FLOW_DIR)/final.png $(FLOW_LEFS))

# GDS
# KLayout finds the LEFs from the DEF's folder, so the technology file is
# written there with paths relative to it.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def
	$(call run_stage,klayout_tech,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --output $(FLOW_DIR)/klayout.lyt \
		--lef-files $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_LEFS) \
		--reference-dir $(FLOW_DIR))
	$(call run_stage,gds,klayout -zz -rd design_name=bagnoli_venc -rd in_def=$(FLOW_DIR)/final.def \
		-rd in_files="$(FLOW_GDS)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py)

# Routed layout picture, met1 to met4 of the GDS
gds-image: $(FLOW_DIR)/final.gds
	$(call run_stage,gds_image,$(PYTHON_EXE) flow/gds_image.py $< $(FLOW_DIR)/final_gds.png)

# SRAM read paths on sign-off's parasitics: setup at the slow corner, the
# hold of the read data at the fast one
sram-paths: $(FLOW_DIR)/final.odb
	$(call run_stage,sram_paths_slow,STAGE=final DATABASE=build/signoff/bagnoli_venc/layout/final.odb CORNER=slow SPEF=build/signoff/bagnoli_venc/parasitics/ss_100C_1v60.spef $(OPENROAD) flow/report_sram.tcl)
	$(call run_stage,sram_paths_fast,STAGE=final DATABASE=build/signoff/bagnoli_venc/layout/final.odb CORNER=fast SPEF=build/signoff/bagnoli_venc/parasitics/ff_n40C_1v95.spef $(OPENROAD) flow/report_sram.tcl)
	@grep -h -E "address to clk1|hold at its capture|read path" $(FLOW_DIR)/sram_paths_slow.log $(FLOW_DIR)/sram_paths_fast.log

# The fast-corner report on a copy whose line buffer 0 capture clock comes
# two delay cells after clk1, which it must fail
sram-paths-bad: $(FLOW_DIR)/final.odb
	@SOURCE=build/signoff/bagnoli_venc/layout/final.odb BAD=$(FLOW_DIR)/late_capture.odb $(OPENROAD) \
		checks/bad_designs/late_capture_clock.tcl > $(FLOW_DIR)/late_capture.log 2>&1 || (cat $(FLOW_DIR)/late_capture.log; false)
	@if STAGE=final DATABASE=$(FLOW_DIR)/late_capture.odb CORNER=fast SPEF=build/signoff/bagnoli_venc/parasitics/ff_n40C_1v95.spef \
			$(OPENROAD) flow/report_sram.tcl > $(FLOW_DIR)/sram_paths_bad.log 2>&1; then \
		cat $(FLOW_DIR)/sram_paths_bad.log; echo "the report passed a late capture clock"; false; fi
	@grep -E "^u_slice0/u_line_buffer" $(FLOW_DIR)/sram_paths_bad.log
	@grep -q "^u_slice0/u_line_buffer: read path miss" $(FLOW_DIR)/sram_paths_bad.log

# Pin order of each edge for the neighbours, from the final database
pin-orders: handoff-pin-orders

# Floorplan and scan targets on the globally placed design
check-floorplan: $(FLOW_DIR)/gpl.odb
	$(OPENROAD) flow/check_floorplan.tcl

# The same check on a copy with transmit buffer 0 turned from MX to R0,
# which it must fail
check-floorplan-bad: $(FLOW_DIR)/gpl.odb
	@echo 'read_db $(FLOW_DIR)/gpl.odb' > $(FLOW_DIR)/turned.tcl
	@echo 'set macro [[ord::get_db_block] findInst u_talker/u_tx_buffer0/u_sram]' >> $(FLOW_DIR)/turned.tcl
	@echo '$$macro setPlacementStatus PLACED' >> $(FLOW_DIR)/turned.tcl
	@echo '$$macro setOrient R0' >> $(FLOW_DIR)/turned.tcl
	@echo 'write_db $(FLOW_DIR)/turned.odb' >> $(FLOW_DIR)/turned.tcl
	@$(OPENROAD) $(FLOW_DIR)/turned.tcl > $(FLOW_DIR)/turned.log 2>&1
	@if PLACED=$(FLOW_DIR)/turned.odb $(OPENROAD) flow/check_floorplan.tcl > $(FLOW_DIR)/check_turned.log 2>&1; then \
		cat $(FLOW_DIR)/check_turned.log; echo "the check passed a turned macro"; false; fi
	@grep "^FAIL" $(FLOW_DIR)/check_turned.log
	@grep -q "^FAIL  macro .*u_tx_buffer0" $(FLOW_DIR)/check_turned.log

FORCE:
