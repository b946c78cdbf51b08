# Formal proofs of mutants that no port sequence can show, each with its bad input that must fail.

PROOFS_OUT ?= $(CURDIR)/build/proofs
PROOFS_SBY := nice -n 15 sby -f

.PHONY: proofs proofs-bad proof-hist-bank-gate proof-hist-bank-gate-bad

proofs: proof-hist-bank-gate

proofs-bad: proof-hist-bank-gate-bad

# rst term of the update slice's data gate stuck at 0
proof-hist-bank-gate:
	mkdir -p $(abspath $(PROOFS_OUT))
	cd tests/proofs && $(PROOFS_SBY) -d $(abspath $(PROOFS_OUT))/hist_bank_gate_reset_term hist_bank_gate.sby \
	  reset_term > $(abspath $(PROOFS_OUT))/hist_bank_gate_reset_term.log 2>&1 \
	  || { tail -n 20 $(abspath $(PROOFS_OUT))/hist_bank_gate_reset_term.log; exit 1; }
	grep -q "DONE (PASS, rc=0)" $(abspath $(PROOFS_OUT))/hist_bank_gate_reset_term.log
	@echo "proof-hist-bank-gate: PASS"

# The enable term stuck at 0 instead must give a counterexample.
proof-hist-bank-gate-bad:
	mkdir -p $(abspath $(PROOFS_OUT))
	cd tests/proofs && ! $(PROOFS_SBY) -d $(abspath $(PROOFS_OUT))/hist_bank_gate_enable_term hist_bank_gate.sby \
	  enable_term > $(abspath $(PROOFS_OUT))/hist_bank_gate_enable_term.log 2>&1
	grep -q "failed assertion hist_bank_gate_miter" $(abspath $(PROOFS_OUT))/hist_bank_gate_enable_term.log
	grep -q "DONE (FAIL, rc=2)" $(abspath $(PROOFS_OUT))/hist_bank_gate_enable_term.log
	@echo "proof-hist-bank-gate-bad: FAIL as expected"
