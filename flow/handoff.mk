# Hand-off views of the routed block and the pin orders for its neighbours
HANDOFF_FLOW ?= build/flow
HANDOFF_PARASITICS ?= build/signoff/bagnoli_venc/parasitics
HANDOFF_LAYOUT ?= $(dir $(HANDOFF_PARASITICS))layout/final.odb
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_OPENROAD = openroad -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_SDC := $(wildcard flow/sdc/*.sdc)
HANDOFF_ABSTRACT := $(addprefix $(HANDOFF_DIR)/bagnoli_venc,.lef .v .pg.v)
HANDOFF_PIN_ORDERS := $(foreach edge,west east north south,$(HANDOFF_DIR)/pin_order_$(edge).txt)
HANDOFF_VIEWS := $(HANDOFF_DIR)/bagnoli_venc.gds $(HANDOFF_ABSTRACT) $(HANDOFF_PIN_ORDERS) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bagnoli_venc_$(corner).lib $(HANDOFF_DIR)/bagnoli_venc_$(corner).spef \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/bagnoli_venc_$(mode)_$(corner).sdc))

.PHONY: handoff handoff-pin-orders port-report

handoff: $(HANDOFF_VIEWS)
	@tclsh flow/handoff_list.tcl $(HANDOFF_DIR) $(HANDOFF_FLOW) $(HANDOFF_PARASITICS)

handoff-pin-orders: $(HANDOFF_PIN_ORDERS)

# Step with its log; on failure the log's end is shown and the outputs removed
# A name that the SPEF or the SDC gives and the design lacks fails the step.
define handoff_step
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "handoff: $(1)"
	@$(2) > $(HANDOFF_DIR)/logs/$(1).log 2>&1 && ! grep -m 5 "not found" $(HANDOFF_DIR)/logs/$(1).log || \
		(tail -30 $(HANDOFF_DIR)/logs/$(1).log; rm -f $(3); false)
endef

# Sign-off writes the parasitics and its copy of the layout; the hand-off never runs it
$(HANDOFF_PARASITICS)/%.spef:
	@echo "handoff: $@ is missing, run make signoff first"
	@false

$(HANDOFF_LAYOUT):
	@echo "handoff: $@ is missing, run make signoff first"
	@false

# GDS
$(HANDOFF_DIR)/bagnoli_venc.gds: $(HANDOFF_FLOW)/final.gds flow/handoff_gds.py design.json
	$(call handoff_step,gds,klayout -zz -rd gds=$< -r flow/handoff_gds.py,$@)
	@cp $< $@

# Abstract and netlists
$(HANDOFF_ABSTRACT) &: $(HANDOFF_FLOW)/final.odb flow/handoff_views.tcl
	$(call handoff_step,views,HANDOFF_FLOW=$(HANDOFF_FLOW) HANDOFF_DIR=$(HANDOFF_DIR) \
		$(HANDOFF_OPENROAD) flow/handoff_views.tcl,$(HANDOFF_ABSTRACT))
	@grep -E "^(SIZE|pins|obstructions)" $(HANDOFF_DIR)/logs/views.log

# Timing models, one session a corner
$(HANDOFF_DIR)/bagnoli_venc_%.lib: $(HANDOFF_FLOW)/final.odb $(HANDOFF_LAYOUT) $(HANDOFF_PARASITICS)/%.spef flow/handoff_timing.tcl $(HANDOFF_SDC) design.json
	$(call handoff_step,liberty_$*,HANDOFF_FLOW=$(HANDOFF_FLOW) LAYOUT=$(HANDOFF_LAYOUT) CORNER=$* MODE=func VIEW=liberty \
		SPEF=$(HANDOFF_PARASITICS)/$*.spef OUTPUT=$@ WORK_DIR=$(HANDOFF_DIR)/logs/liberty_$* \
		$(HANDOFF_OPENROAD) flow/handoff_timing.tcl,$@)

# Constraints of each mode as sign-off read them at each corner
$(HANDOFF_DIR)/bagnoli_venc_func_%.sdc: $(HANDOFF_FLOW)/final.odb $(HANDOFF_LAYOUT) $(HANDOFF_PARASITICS)/%.spef flow/handoff_timing.tcl $(HANDOFF_SDC) design.json
	$(call handoff_step,sdc_func_$*,HANDOFF_FLOW=$(HANDOFF_FLOW) LAYOUT=$(HANDOFF_LAYOUT) CORNER=$* MODE=func VIEW=sdc \
		SPEF=$(HANDOFF_PARASITICS)/$*.spef OUTPUT=$@ $(HANDOFF_OPENROAD) flow/handoff_timing.tcl,$@)

$(HANDOFF_DIR)/bagnoli_venc_shift_%.sdc: $(HANDOFF_FLOW)/final.odb $(HANDOFF_LAYOUT) $(HANDOFF_PARASITICS)/%.spef flow/handoff_timing.tcl $(HANDOFF_SDC) design.json
	$(call handoff_step,sdc_shift_$*,HANDOFF_FLOW=$(HANDOFF_FLOW) LAYOUT=$(HANDOFF_LAYOUT) CORNER=$* MODE=shift VIEW=sdc \
		SPEF=$(HANDOFF_PARASITICS)/$*.spef OUTPUT=$@ $(HANDOFF_OPENROAD) flow/handoff_timing.tcl,$@)

# Parasitics
$(HANDOFF_DIR)/bagnoli_venc_%.spef: $(HANDOFF_PARASITICS)/%.spef
	@mkdir -p $(@D)
	@cp $< $@

# Pin orders from the final database, checked against flow/pin_order.cfg
$(HANDOFF_PIN_ORDERS) &: $(HANDOFF_FLOW)/final.odb flow/pin_orders.tcl flow/pin_order.cfg
	$(call handoff_step,pin_orders,DATABASE=$(HANDOFF_FLOW)/final.odb OUTPUT_DIR=$(HANDOFF_DIR) \
		$(HANDOFF_OPENROAD) flow/pin_orders.tcl,$(HANDOFF_PIN_ORDERS))
	@grep -E "^(west|east|north|south) |^pin order" $(HANDOFF_DIR)/logs/pin_orders.log

# Integration figures: core_clk arrival at the MAC port registers and the
# slack left at each interface, from sign-off's layout and parasitics, one
# session a corner and mode (doc/integration.rst); a report, not a check
port-report: $(HANDOFF_LAYOUT) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARASITICS)/$(corner).spef)
	@mkdir -p $(HANDOFF_DIR)
	@DATABASE=$(HANDOFF_LAYOUT) SPEF_DIR=$(HANDOFF_PARASITICS) openroad -no_init -no_splash -exit flow/report_ports.tcl \
		> $(HANDOFF_DIR)/port_report.txt 2>&1 || (tail -30 $(HANDOFF_DIR)/port_report.txt; false)
	@grep -E "^(mac_balance|port_slack|PORT REPORT)" $(HANDOFF_DIR)/port_report.txt
