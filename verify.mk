# Verification targets

SIGNOFF_CONFIG := signoff/rop_slice.toml

.PHONY: bench mutants model cases ci-verify

# Testbench runs on the RTL, and the locked limits
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

# Mutants and coverage of the testbench
mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants,coverage -j $(THREADS) --out build/signoff-mutants

# Murphi models of the ordering rules, outside CI
model:
	$(MAKE) -C models all

# Scene files of the testbench, from the reference model
cases:
	python3 model/make_cases.py --lanes $(LANES)

ci-verify:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-ci
