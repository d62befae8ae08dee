Mutation run: the unmutated design failed as the synthesis front end read it
=============================================================================

The first mutation run stopped before drawing any mutant, because the bench
failed on the RTL as the open synthesis front end reads it, while every run
passed on the RTL in Verilator:

::

   error run: with no mutant on, run test=workload of lz4_append_engine_tb does not pass on the RTL
   as Yosys reads it: BENCH FAIL, after: 17634.146 ns step 1: record 0: expected lookup 14481
   candidate 13601 offset 880 length 0 found 1

Removing the clock gates from the copy engine's accumulator and excluding the
history window from mutation did not change it. Monitors bound to the SRAM
models showed every window write and every rehash insert equal in both
readings; the first difference was the bucket of the first lookup of the
match phase (line 48 against 60). The match finder's unit bench, run on the
front end's reading of the match finder alone, failed the same way, with each
bucket twice the expected one. The cause was one statement of the hash word
register, an indexed part-select that overrides a whole-word non-blocking
assignment in the same block, which that reading shifted. Writing the word by
byte lanes gives the same logic in both readings, and the unit bench and the
mutation run then passed (commit 27fca70):

::

   PASS  mutants      2 of 2 items passed, 317 s

No other part-select with a variable base remains in the RTL.
