# Formal proofs of the RTL

.PHONY: prove-premises

# Prove from reset the slice pipeline premises under which three mutants cannot be seen at the ports
prove-premises:
	python3 tests/premises/run_premises.py --build build/formal/premises
