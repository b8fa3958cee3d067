# Verification targets

SIGNOFF_CONFIG := signoff/rop_slice.toml

.PHONY: bench mutants model cases ci-verify bench-extra

# Testbench runs on the RTL, and the locked limits
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

# Mutants and coverage of the testbench
mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants,coverage -j $(THREADS) --out build/signoff-mutants

# Murphi models of the ordering rules, outside CI. BUILD is exported for the flow, so the
# models' own folder is passed explicitly.
model:
	$(MAKE) -C models all BUILD=$(CURDIR)/build/models

# Scene files of the testbench, from the reference model
cases:
	python3 model/make_cases.py --lanes $(LANES)

ci-verify:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-ci

# Bench runs beyond the twelve of the sign-off list, on the same testbench and scenes. The build
# binds tb/core_reset_probe.sv and tb/release_probe.sv into the slice, which a sign-off bench may
# not do, so that every run here also checks the links against the core's synchronized reset,
# and a run can follow single quads through the release and retire ports.
EXTRA_RUNS := alias_order:21 alias_early:22 alias_slots:23 fill_wake:24 token_entry:25 \
	spacing:26 alias_state:28 fill_lookup:29 pinning:30 reuse:32 head_pass:33 credits:34 \
	redecision:35 stale_quad:37 reset_edge:38 reset_redecision:39 alias_ready:40 alias:41 \
	parked_chain:42 reset_links:43 chain_traffic:44 refused_pick:45
EXTRA_DIR := build/bench-extra

bench-extra:
	@mkdir -p $(EXTRA_DIR)
	@echo "bench-extra: building the testbench"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique \
	  --x-assign unique --output-groups 2 --output-split-cfuncs 1000 -j $(or $(THREADS),2) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(EXTRA_DIR)/obj --top-module rop_slice_tb \
	  -o bench -Itb/macros -Itb -Irtl \
	  $$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
	  tb/core_reset_probe.sv tb/release_probe.sv \
	  > $(EXTRA_DIR)/build.log 2>&1 || { tail -20 $(EXTRA_DIR)/build.log; exit 1; }
	@failed=0; \
	for run in $(EXTRA_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  $(EXTRA_DIR)/obj/bench +test=$$test +seed=$$seed +period_ns=1.0 > $(EXTRA_DIR)/$$test.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(EXTRA_DIR)/$$test.log | tail -1); \
	  echo "bench-extra: +test=$$test +seed=$$seed: $${verdict:-no verdict, see $(EXTRA_DIR)/$$test.log}"; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed
