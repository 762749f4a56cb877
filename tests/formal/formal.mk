# Formal proof of the refill skid buffer, run outside CI

CPUS ?= 0-7

.PHONY: formal formal_test

formal:
	@taskset -c $(CPUS) tests/formal/prove.sh proof 4

# The same proof with the false claim that the skid output never holds a beat must end in a counterexample
formal_test:
	@mkdir -p build/formal
	@if taskset -c $(CPUS) tests/formal/prove.sh proof_test 5 > build/formal/proof_test.txt; then \
		cat build/formal/proof_test.txt; echo "refill_skid_proof_test: proved a false claim"; exit 1; fi
	@grep -q '^refill_skid_proof_test FAIL counterexample against g_output_empty.u_output_empty ' build/formal/proof_test.txt \
		|| { cat build/formal/proof_test.txt; echo "refill_skid_proof_test: failed without a counterexample to the false claim"; exit 1; }
	@echo "refill_skid_proof_test failed as it should: $$(sed -n 's/^refill_skid_proof_test FAIL //p' build/formal/proof_test.txt)"
