# Pointer clear of the crossing FIFOs on related clocks, with twins that must fail
FORMAL_DIR ?= build/formal
CROSSING_SBY := nice timeout 3600 sby

.PHONY: crossing-proofs crossing-proofs-bad

# One task: task, the status it must end with
define crossing_task
	@mkdir -p $(FORMAL_DIR)
	@rm -rf $(FORMAL_DIR)/crossing_clear_$(1)
	@start=$$(date +%s); \
	$(CROSSING_SBY) -f tests/formal/crossing_clear.sby -d $(FORMAL_DIR)/crossing_clear_$(1) $(1) > $(FORMAL_DIR)/crossing_clear_$(1).log 2>&1; \
	echo "crossing_clear_$(1): $$(grep -h 'DONE' $(FORMAL_DIR)/crossing_clear_$(1).log | tail -1 | sed 's/.*DONE/DONE/'), $$(( $$(date +%s) - start )) s"; \
	grep -h 'summary: .*\(failed assertion\|successful proof\|counterexample\|returned\|reached cover\)' $(FORMAL_DIR)/crossing_clear_$(1).log | sed 's/.*summary: /    /'; \
	grep -q 'DONE ($(2),' $(FORMAL_DIR)/crossing_clear_$(1).log
endef

# request_short holds the read side clear at 2, the smallest count the RTL takes
crossing-proofs:
	$(call crossing_task,lane,PASS)
	$(call crossing_task,request,PASS)
	$(call crossing_task,response,PASS)
	$(call crossing_task,request_short,PASS)
	$(call crossing_task,lane_cover,PASS)

crossing-proofs-bad:
	$(call crossing_task,lane_late_clear,FAIL)
