Mutant survivors: decode counts after an error, and the latency age stop
========================================================================

The mutation run of the release left three survivors. This record covers the
probe runs that settled them, made on 791324d with the changes named here.
Mutants and monitors were put into copies of the tree outside the repository.
None of these runs is the sign-off mutants check, which was not run again.

Decode counts after an error
----------------------------

The survivor replaces the phase qualifier of the decoded-byte count in the
control (``count_out_bytes <= in_decode ? out_bytes : '0`` with the condition
held at 1). It then counts the chunk that the copy path produces in the cycle
after the parser reports an error, before the abort clears it. A monitor on
the control's counters, four cycles after each abort of ``test=errors``, read:

====  =============================  ===========  =======================  =======================
step  error                          model limit  design (bytes / cycles)  mutant (bytes / cycles)
====  =============================  ===========  =======================  =======================
9     3, extended literal length     83           32 / 1                   64 / 2
11    3, offset past the block       82           0 / 0                    32 / 1
17    4, packet ends inside a block  136          64 / 2                   70 / 3
99    4, packet cut after 41 bytes   308          0 / 0                    17 / 1
101   4, packet cut after 42 bytes   309          241 / 8                  273 / 9
====  =============================  ===========  =======================  =======================

The design's own count depends on how far the copy path trails the parser.
The first packet of the run (zero offset, 99 bytes defined before the error)
reads 70 at the rate of the run, and 96 when the beat that holds the offset
follows a pause of 4,000 cycles. A packet cut in a long literal run reads more
than the output of its whole sequences, because long runs and stored blocks go
out in pieces (1,814 bytes against 86 in step 113). No count that the ports
fix can separate the design from the mutant, so the interface now gives the
count after an error as a bound, and the model's ``decoded_limit`` carries it.
The ``errors`` run reads both counters after every error and checks that
``DEC_BYTES`` is within the limit, that both are 0 together, and that no more
than 32 bytes a cycle were counted.

With the mutant in place the run still passes (``scripts/run_bench.sh errors``
in the mutated copy: ``errors PASS``), so the survivor stays. The new check
failed on three bad inputs:

- vectors with each limit lowered by 40: ``DEC_BYTES 70 outside 0 to 59``,
- the model's limit without the literals of a failed sequence:
  ``DEC_BYTES 1814 outside 0 to 86``,
- a copy of the control that clears ``DEC_CYCLES`` on the abort:
  ``DEC_BYTES 70 with DEC_CYCLES 0``.

Latency age stop
----------------

The two survivors change the stop of the record age at 31 in the match
finder. ``tb/match_age_check.sv`` checks the invariant that the README's
argument rests on, and every run of ``make bench`` passes with it. Its
condition holds in ``backpressure``, ``mix_3`` and ``mix_7``, from 10.1 us,
18.2 us and 1.0 us on. Two forms of the mutant (the stop removed, and the stop
moved to 30) passed all twelve runs with the check in.

A copy in which the candidate queue's stored records do not age failed the
check in ``backpressure``, ``mix_3`` and ``mix_7``
(``match finder age of 30 or more with no older record at 31``). Without the
check only ``backpressure`` failed, on its ``LOOKUP_LATENCY`` read.

Not checked
-----------

The exact form of the two drawn age mutants was not read from a mutation
report, so the two forms above stand in for them. The sign-off mutants check
was not run on these changes.
