# Clock-gate proof against release 1.1

P1 := $(BUILD)/p1
P1_RTL_DIR ?= rtl
P1_CASES := tests/cases/p1
P1_REFERENCE := $(P1_CASES)/release_1_1
P1_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
P1_THREADS := 1
P1_TIMEOUT := 300
P1_SAT_TIMEOUT := 60

# Gated registers, each as MODULE:REGISTER:GATES, where * in the gate instance names matches any text
P1_REGISTERS := swc_valid_array:valid_bits:gen_group[*].u_gate swc_write_buffer:first_older:u_order_gate

# $(call p1_proof,DESIGN_DIR,OUT_DIR[,OPTIONS])
p1_proof = python3 scripts/p1_proof.py --design $(1) --reference $(P1_REFERENCE) --liberty $(P1_LIBERTY) \
	--out $(2) --threads $(P1_THREADS) --timeout $(P1_TIMEOUT) --sat-timeout $(P1_SAT_TIMEOUT) \
	$(foreach register,$(P1_REGISTERS),--register '$(register)') $(3)

.PHONY: proof-p1 proof-p1-selftest

proof-p1:
	@rm -rf $(P1)/proof
	@echo "proof-p1: gated registers of $(P1_RTL_DIR) against release 1.1"
	@$(call p1_proof,$(P1_RTL_DIR),$(P1)/proof)

# $(call p1_expect,NAME,PATTERN,COMMAND) runs a case that must fail with a line that matches PATTERN
define p1_expect
@echo "proof-p1-selftest: $(1), expecting a failure"
@$(3) > $(P1)/selftest/$(1).out 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q -E '$(2)' $(P1)/selftest/$(1).out; then \
		cat $(P1)/selftest/$(1).out; \
		echo "proof-p1-selftest: $(1) gave exit $$status, or no line matches '$(2)'"; exit 1; \
	fi
@grep -m 1 -E '$(2)' $(P1)/selftest/$(1).out | sed 's/^/    /'
endef

proof-p1-selftest:
	@rm -rf $(P1)/selftest
	@mkdir -p $(P1)/selftest/bad_rtl $(P1)/selftest/empty_rtl

# Put the enable that misses the clear into a copy of the RTL
	@cp $(P1_RTL_DIR)/*.sv $(P1)/selftest/bad_rtl/
	@cp $(P1_CASES)/bad_enable/*.sv $(P1)/selftest/bad_rtl/

	$(call p1_expect,bad_enable,FAIL \(hold\). counterexample: enable 0. .* holds 1 but release 1.1 loads 0,$(call p1_proof,$(P1)/selftest/bad_rtl,$(P1)/selftest/bad_enable))
	$(call p1_expect,missing_tool,FAIL: cannot run,$(call p1_proof,$(P1_RTL_DIR),$(P1)/selftest/missing_tool,--yosys $(P1)/selftest/no_such_tool))
	$(call p1_expect,stalled_tool,FAIL: .* timed out,$(call p1_proof,$(P1_RTL_DIR),$(P1)/selftest/stalled_tool,--yosys '$(P1_CASES)/fake_tool.sh stall' --timeout 3))
	$(call p1_expect,no_verdict,UNDECIDED \(hold\),$(call p1_proof,$(P1)/selftest/bad_rtl,$(P1)/selftest/no_verdict,--yosys '$(P1_CASES)/fake_tool.sh no_verdict'))
	$(call p1_expect,missing_rtl,FAIL: no SystemVerilog files,$(call p1_proof,$(P1)/selftest/empty_rtl,$(P1)/selftest/missing_rtl))
	@echo "proof-p1-selftest: every case failed as it must"
