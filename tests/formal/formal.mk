# Formal proofs for the mutants that the bench leaves alive, each with a twin that must fail
FORMAL_DIR ?= build/formal
FORMAL_SBY := nice sby

.PHONY: mutant-proofs mutant-proofs-bad formal-sources

FORMAL_LOOP := tests/formal/clock_gate_model.sv rtl/pixel_fetch.sv rtl/line_window.sv rtl/group_predictor.sv \
	rtl/history_match.sv rtl/group_quantizer.sv rtl/mode_select.sv rtl/rate_control.sv rtl/predictor_choice.sv \
	rtl/slice_loop.sv
FORMAL_SLICE := $(FORMAL_LOOP) tests/formal/sram_model.sv rtl/balance_fifo.sv rtl/entropy_coder.sv \
	rtl/substream_mux.sv rtl/slice_encoder.sv

# Mutated copies and the register pairs of each miter
formal-sources:
	@mkdir -p $(FORMAL_DIR)
	$(PYTHON) tests/formal/mutate.py $(FORMAL_DIR)/mutants
	$(PYTHON) tests/formal/pair_registers.py $(FORMAL_DIR)/mutant2_registers.svh packet_builder \
		rtl/packet_builder.sv --except region_offset
	$(PYTHON) tests/formal/pair_registers.py $(FORMAL_DIR)/mutant106_registers.svh slice_loop $(FORMAL_LOOP) \
		--except stage_flat u_predictor_choice.left_words u_predictor_choice.above_words u_predictor_choice.right_words
	$(PYTHON) tests/formal/pair_registers.py $(FORMAL_DIR)/mutant27_registers.svh slice_encoder $(FORMAL_SLICE) \
		--except u_loop.qp_init u_loop.u_rate_control.qp u_loop.u_rate_control.threshold \
		u_loop.u_predictor_choice.sums_discard

# One SBY task: file, task, run folder, the status it must end with
define formal_task
	@rm -rf $(FORMAL_DIR)/$(3)
	@start=$$(date +%s); \
	$(FORMAL_SBY) -f tests/formal/$(1).sby -d $(FORMAL_DIR)/$(3) $(2) > $(FORMAL_DIR)/$(3).log 2>&1; \
	echo "$(3): $$(grep -h 'DONE' $(FORMAL_DIR)/$(3).log | tail -1 | sed 's/.*DONE/DONE/'), $$(( $$(date +%s) - start )) s"; \
	grep -h 'summary: .*\(failed assertion\|successful proof\|counterexample\|returned\|reached cover\)' $(FORMAL_DIR)/$(3).log | sed 's/.*summary: /    /'; \
	grep -q 'DONE ($(4),' $(FORMAL_DIR)/$(3).log
endef

# The invariants of the original come first, since the mutant 106 and 27 miters take them as given
mutant-proofs: formal-sources
	$(call formal_task,slice_loop_facts,proof,slice_loop_facts,PASS)
	$(call formal_task,input_store_facts,proof,input_store_facts,PASS)
	$(call formal_task,slice_encoder_facts,proof,slice_encoder_facts,PASS)
	$(call formal_task,slice_encoder_facts,cover,slice_encoder_facts_cover,PASS)
	$(call formal_task,mutant2,mutant,mutant2_mutant,PASS)
	$(call formal_task,mutant106,mutant,mutant106_mutant,PASS)
	$(call formal_task,mutant27,mutant,mutant27_mutant,PASS)

mutant-proofs-bad: formal-sources
	$(call formal_task,slice_loop_facts,twin,slice_loop_facts_twin,FAIL)
	$(call formal_task,input_store_facts,twin,input_store_facts_twin,FAIL)
	$(call formal_task,slice_encoder_facts,twin,slice_encoder_facts_twin,FAIL)
	$(call formal_task,mutant2,twin,mutant2_twin,FAIL)
	$(call formal_task,mutant106,twin,mutant106_twin,FAIL)
	$(call formal_task,mutant27,twin,mutant27_twin,FAIL)
