Testbench, coverage and mutants
===============================

The testbench runs by ``signoff run signoff/rop_slice.toml --only lock,design,bench`` on the RTL
of commit 7d2ef95 and later. All twelve runs pass in 18 s including the Verilator build::

    PASS  bench        16 of 16 items passed, 19 s
    figures: bench_max_release_to_write_cycles=9 bench_samples_per_lane_cycle=1
             bench_same_sample_loop_cycles=14 bench_bist_cycles=2249
             bench_samples_per_lane_cycle_double_advance=0.6637

The first integration found four faults, each fixed in the RTL: the flush done status was a
pulse that the ring never saw, a ring station decoded the rest of a packet cut by its reset as a
header, the collision check of the register file models fired on the random state before reset,
and the top's default lane count did not match the synthesis.

Coverage and mutants, ``signoff run --only mutants,coverage -j 8`` (3 minutes)::

    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed

The mutant draw of commit 489fb31 left five survivors of 30 (83%, below the 85% bar). New bench
cases (alias groups of three tokens, write-backs under full lane traffic, a read fetch with
another address in between, and a run with faults planted in three SRAM models) catch four of
them: 27 of 30 are caught over all modules and 19 of 20 in control logic, with one proved
equivalent. Three survivors remain, and none of them changes what the ports show in any run:

- ``ordering_pkg.sv:40``, ``pair_hits_single``: needs two ambiguous tokens in one alias group,
  which the pairing rule never creates.
- ``scoreboard.sv``, ``replay_rotate[4]`` stuck at 1: changes only the order of replay lookups,
  which the specification does not state.
- ``hold_buffer.sv``, ``write_enable`` stuck at 1: writes the free slot at the head of the free
  list, which matters only with all 32 slots full.

Random start states are not used in the RTL runs, because the RTL's own assertions see the
random pipeline before reset has acted. The sign-off gate-level runs start from three random
states and from all ones; they have not been run yet.

Scoreboard review runs
----------------------

The review of the rebuilt scoreboard (cases P1 to P21 of the design review) added 17 runs of
the same testbench, with their scenes from ``model/make_cases.py``. The sign-off list holds
twelve runs at most and is full, so ``make bench-extra`` builds the testbench and runs them.
On the RTL of commit 5060969, with the plan of commit 0a4379d, the build takes about 3 minutes
on two threads and the 17 runs 4.1 s together. Fourteen pass and three fail, as on the RTL of
5875446 before it::

    bench-extra: +test=alias_early +seed=22: BENCH FAIL: 24 checks failed, the first at
      8718.5 ns: write-back of line 000000 beat 0: expected d0fe75c678fe76dd..., got
      d0fe75c673fe74e3...
    bench-extra: +test=alias_slots +seed=23: BENCH FAIL: 4 checks failed, the first at
      29540.5 ns: write-back of line 000006 beat 0: expected 578be0795d7fcf54..., got
      578be079587fd053...
    bench-extra: +test=spacing +seed=26: BENCH FAIL: 3 checks failed, the first at 5798.5 ns:
      younger quad accepted on w -1: its slot left 11 cycles after the older quad's slot for
      a common sample, the interface gives at least 14

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Run
     - Cases
     - Seconds
     - Result
   * - ``alias_order``
     - P1
     - 0.23
     - pass
   * - ``alias_early``
     - P2
     - 0.21
     - fail, younger alias quads 1 to 3 cycles behind their tokens blended first
   * - ``alias_slots``
     - P3
     - 0.58
     - fail, random rounds with a younger-first alias pair near the hold credit limit
   * - ``fill_wake``
     - P4
     - 0.15
     - pass
   * - ``token_entry``
     - P5
     - 0.11
     - pass
   * - ``spacing``
     - P6, P7
     - 0.20
     - fail on the interface's 14-cycle figure (gaps of 11 to 13), the w + 7 bound passes
   * - ``alias_state``
     - P8
     - 0.12
     - pass
   * - ``fill_lookup``
     - P9
     - 0.21
     - pass
   * - ``pinning``
     - P10
     - 0.23
     - pass
   * - ``reuse``
     - P12
     - 0.14
     - pass
   * - ``head_pass``
     - P13
     - 0.13
     - pass
   * - ``credits``
     - P14
     - 0.14
     - pass
   * - ``redecision``
     - P15
     - 0.16
     - pass
   * - ``stale_quad``
     - P17
     - 0.20
     - pass
   * - ``reset_edge``
     - P18
     - 0.16
     - pass
   * - ``reset_redecision``
     - P19
     - 1.02
     - pass
   * - ``alias_ready``
     - P20
     - 0.09
     - pass

The times are for one run on one core of the shared machine, without the build. The same
results came with five other seeds for every run. Each new check (the spacing figure and bound,
the credit counts, the live-token bound and the transfer check at a core reset) was seen to
fail once with its limit tightened by one, in a copy of the testbench that was not kept. The
alias port check failed on this RTL while its window followed the earlier plan, in which the
alias mark loaded on the table entry edge. It now allows a token on the sixth edge after an
alias token, as the plan of 0a4379d gives.

``make bench`` on the same commit passes 16 of 16 bench items in 44 s, build included, with
``bench_same_sample_loop_cycles=15`` and the other figures as above. Its lock check fails,
because the limits file of this branch predates the locked one.
