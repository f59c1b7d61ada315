.. ==========================================================================
.. e4_bench.rst    Bench runs of the four-engine derivative, release 1.5
.. ==========================================================================

==================================================
Release 1.5: bench of the four-engine derivative
==================================================

1 Bench
=======

The derivative's bench is the locked bench with release 1.1's and release
1.4's bench patches and ``e4/bench.patch`` after them, built by
``make e4-src`` into ``build/stack_test_e4/src/tb`` with the RTL patches of
release 1.5. It drives ``stack_test_e4``. Its model holds four engines,
engine k testing banks 2k and 2k+1 in turn and writing log k alone, as
interface specification section 7 gives. The patch's header names each
changed expectation of the locked bench. The main ones are the new ``ID``
and IDCODE, the bound of 10,400 cycles on ``march_cycles``, engine masks
that name engines 0 to 3 over two banks each, and the dropped count of
``overflow``, which can no longer reach its ceiling because every start of
engine 0 clears log 0 and one run gives at most 20,480 failing reads.

At four engines an engine's failing reads in March elements 1 to 4 come no
faster than its log writer takes them, so a FIFO fills only in element 5.
The aborts of ``abort`` and ``abort_ignored`` therefore fall in a band of
bank 2 that the bench adds to the fault table once element 4 has passed
it. Engine 1 also drains its FIFO alone in about twelve cycles, so the
``CONTROL`` start that ``abort`` presents with the abort response can find
it idle. In the runs below it did (response at edge 7), and the start ran
in full.

The tests below were added, each appended to a run of ``e4/design.json``,
since the bench holds twelve runs at most.

.. list-table:: Tests added for the derivative
   :header-rows: 1
   :widths: 14 22 64

   * - Test
     - Run
     - Checks
   * - ``bank_field``
     - ``backgrounds,bank_field``
     - Faults in both banks of every engine over two backgrounds, with six
       failing reads in a row in element 5. Every record matches the
       model, bank field included, each log holds records of both of its
       banks with bank 2k first, bank 2k+1 sees its first operation in the
       core cycle after the last one of bank 2k, and the run ends within
       T(2) = 20,640 cycles.
   * - ``log_fill``
     - ``overflow,log_fill,late_fill``
     - Engine 2 alone fills log 2 from both banks with no FIFO loss. The
       log holds records 0 to 127, 60 of bank 4 and 68 of bank 5, the other
       52 are dropped, and log 3 of engine 3 is untouched.
   * - ``late_fill``
     - ``overflow,log_fill,late_fill``
     - A band of each first bank fails in element 5 alone, so that FIFO
       and log drops fall in one cycle. Each log holds 128 records and
       ``dropped`` counts the other 173.
   * - ``absent``
     - ``bist_axi,strobes,absent``
     - Starts of engines 4 to 7 through ``CONTROL`` on both lanes and as a
       byte store (OKAY at edge 5, no bank access, ``req_ready`` high),
       starts that name engines of both ranges (edges 9 and 6), TAP starts
       through engine registers 4 to 7 (capture 0001, nothing starts), a
       start of engines 4 to 7 with the abort response (the bounds on
       ``req_ready`` still hold), and ``ENGINE_STATUS_5`` against
       ``ENGINE_STATUS_1`` across a core reset at seven offsets.
   * - ``abort_bank``
     - ``control_timing,abort_bank,abort,abort_meet,abort_reset``
     - 19 aborts that engine 1 takes from six operations before its change
       of bank to three after, and from four before its last operation to
       four after. Every other trial starts engine 1 beside engine 3, which
       moves its start by five cycles. Records, status and bank 3's words
       must fit the operations seen at the pins, an engine that ends done
       must have issued every operation, and both sides of each point must
       be reached. An abort taken in the cycle of the last operation still
       issues it, so that engine ends aborted with every operation issued
       (interface specification sections 6.6 and 7.7).
   * - ``reset_bank``
     - ``reset_core,reset_bank``
     - A core reset cuts engine 0 on bank 1. The next run of engine 0
       begins on bank 0, and its status, records and banks match the
       model.
   * - ``start_meet``
     - ``dau,abort_window,start_meet``
     - Design review finding ME-4: 25 byte-store ``CONTROL`` starts of
       engine 1 with no field stored, against a TAP start of engine 1
       whose Update-DR falls from 30 ns before to 30 ns after the
       handshake, or on a core edge from two cycles before to two after.
       The TAP start must run the engine with its own field, the response
       must fit the table of starts near an abort, and in the same core
       cycle it must wait past edge 5.

The exit criteria at four engines are covered by ``dau`` (the four DAU
states), ``bist_tap`` (a one-background run of every engine over all eight
banks started through the TAP, logs read through the log-read register)
and ``bist_axi`` (the same run through ``CONTROL``, logs read through the
window), and the first access after each reset alone by ``reset_core``,
``reset_axi`` and ``reset_tap``, all at four engines.

2 Checks on broken RTL
======================

Each new check was seen to fail on a copy of the derivative's patched RTL
with one line changed, or two where noted, built and run with the bench
of this patch in a scratch folder. The runs named in the last column were
the only ones made for each copy.

.. list-table:: New checks against broken RTL
   :header-rows: 1
   :widths: 30 34 36

   * - Check
     - Broken line
     - Result
   * - ``ID`` 0x5354_0154
     - ``ID_VALUE`` back to 0x5354_0148
     - ``request`` and ``control_timing`` fail on ``ID``
   * - IDCODE 0x1000_2001
     - ``IDCODE`` back to 0x2000_1001
     - ``dau`` fails, IDCODE captured 0x2000_1001 three times
   * - bank field and order of records (``bank_field``)
     - ``bank_number`` without ``head_bank``
     - ``bank_field`` fails: every record of bank 2k+1 carries 2k, log 0
       holds no record of bank 1
   * - first operation of bank 2k+1 in the next cycle, bank 3 kept
       (``bank_field``, ``abort_bank``)
     - ``memory_enable`` enables both banks of an engine
     - ``bank_field`` fails: bank 1 accessed after 9 operations of bank 0;
       ``abort_bank`` fails: 5,114 operations on bank 3 during bank 2
   * - ``march_cycles`` at most 10,400, T(2) and T(4)
     - element counter wraps after 6, not 5
     - ``workload`` 12,307 cycles; ``bank_field`` 24,595 against 20,640
       and 2,049 cycles between the banks; ``overflow`` 49,172 against
       41,120
   * - log filled by one engine (``log_fill``)
     - ``log_full`` as ``slots[7] & slots[0]``
     - written 129, 69 records of bank 5 against 68
   * - FIFO and log drops in one cycle (``late_fill``)
     - bit 1 of ``drop_increment`` left out of ``dropped_sum``
     - dropped 171 in each log, 299 of 301 records counted
   * - every start of engine k clears log k (``overflow``, rerun of
       engine 0 beside engine 1)
     - ``clear_next`` with the pair rule of eight engines
     - log 0 keeps 128 written and 179 dropped of the earlier flood
   * - starts of engines 4 to 7 ignored (``absent``)
     - ``PRESENT`` 0x1F
     - ``req_ready`` falls after a start of engine 4; starts answered at
       edge 9, and the start after the abort too
   * - status of engines 4 to 7 reads 0 (``absent``)
     - ``engine_records`` of absent engines tied to 1
     - ``ENGINE_STATUS_4`` to ``_7`` read 1, engine registers 4 to 7
       capture 0011
   * - ``ENGINE_STATUS_4`` to ``_7`` need the core (``absent``)
     - engine register decode ends at index 7
     - ``ENGINE_STATUS_5`` answered OKAY where ``ENGINE_STATUS_1`` had
       SLVERR, and never SLVERR
   * - abort at the change of bank (``abort_bank``)
     - abort not taken in element 5 of the first bank
     - engine 1 runs on, ``req_ready`` 5,146 cycles after the handshake
   * - done only after every operation (``abort_bank``)
     - ``done_state`` set at every end of a run
     - engine 1 done after 5,114 operations
   * - run after a core reset begins on bank 2k (``reset_bank``)
     - neither the core reset nor a start clears the bank select (two
       lines)
     - the run after the reset began on bank 1, status and log 0 wrong
   * - ME-4, TAP start runs the engine (``start_meet``)
     - AXI start taken with a zero field
     - responses at edge 9 for TAP starts 2 to 3 cycles after the
       handshake, where the table gives 5
   * - ME-4, response waits in the same cycle (``start_meet``)
     - AXI response does not wait for a TAP start
     - answered at edge 5 in the same core cycle, three times

3 Results
=========

``signoff run signoff/stack_test_e4.toml -j 3 --only lock,design,bench``
gave PASS for lock, design and bench: all twelve runs end with BENCH PASS,
and together they take 11.6 s of simulation.

.. list-table:: Bench runs on the derivative's patched RTL
   :header-rows: 1
   :widths: 55 12 33

   * - Run
     - Result
     - Figures
   * - ``request``
     - pass
     -
   * - ``dau,abort_window,start_meet``
     - pass
     - ME-4: edge 9 in the same cycle
   * - ``bist_tap,abort_ignored``
     - pass
     -
   * - ``bist_axi,strobes,absent``
     - pass
     -
   * - ``backgrounds,bank_field``
     - pass
     - T(2) 20,500 cycles
   * - ``overflow,log_fill,late_fill``
     - pass
     - T(4) 40,981 cycles
   * - ``reset_core,reset_bank``
     - pass
     -
   * - ``reset_axi,control_reset``
     - pass
     -
   * - ``reset_tap``
     - pass
     -
   * - ``workload``
     - pass
     - ``march_cycles`` 10,260
   * - ``log_wait``
     - pass
     -
   * - ``control_timing,abort_bank,abort,abort_meet,abort_reset``
     - pass
     - ``abort_ready_cycles`` 11

4 Coverage and mutants
======================

``signoff run signoff/stack_test_e4.toml -j 4 --only
lock,design,bench,coverage,mutants`` was first run with the tests of
section 1 but ``late_fill`` and ``reset_bank``, and with ``bank_field``
not yet holding its six failing reads in a row. Three mutants survived it
then, each of a log or an engine that no test drove hard enough at four
engines.

.. list-table:: Surviving mutants and the tests that now catch them
   :header-rows: 1
   :widths: 40 30 30

   * - Mutant
     - Why it survived
     - Caught now by
   * - log writer 0, ``hold_free`` stuck at 1 in its ready
     - no run sent log 0 two records while its held record was written
     - ``bank_field`` (six failing reads in a row)
   * - engine 3, test enable of FIFO entry 0's clock gate stuck at 1
     - no record of engine 3 waited in entry 0 while a later read passed
       the compare
     - ``bank_field``
   * - log writer 0, bit 1 of ``drop_increment`` stuck at 0
     - with one engine per log, a FIFO drop and a log drop meet only while
       a full FIFO meets a log that has just filled
     - ``late_fill``

Each was also made as a one-line change of the patched RTL, which then
acts in every log or engine. The twelve runs caught the first two only
through logs 1 and 2, and the third not at all. With the tests added,
``bank_field`` fails on the first two in log 0 and ``late_fill`` on the
third in all four logs. The mutant run after them gave the figures below,
and the design was not changed.

=====================================  ==================  ===========
Figure                                 Result              Target
=====================================  ==================  ===========
lines                                  707 of 717, 98.6%   90%
branches                               343 of 353, 97.2%   90%
mutants, all modules                   30 of 30            26 of 30
mutants, control logic                 19 of 20            14 of 20
=====================================  ==================  ===========

The one survivor is the mutant that survives in every release, engine
2's ``start_accept`` stuck at 1 in ``selected``. It is the subject of a
proof of its own, not of this bench. Of the ten points not covered, the
saturation of ``dropped`` at 0xFFFF (log writer, ``dropped_sum[16]``)
cannot be reached at four engines, since a run gives at most 20,480
failing reads and every start of engine k clears log k. The other nine
are those left uncovered on the eight-engine block: default arms of two
state machines, four AXI wait states, a capture while an engine answer
arrives, and two TAP state arms.

5 Not checked
=============

- The run time of a TAP start, counted from its arrival at the core to
  ``done`` (interface specification section 7.5), is not measured.
- A record count that has wrapped is read through AXI only, never
  captured through the TAP engine register.
- ``dropped`` at its ceiling is not reached, as section 4 gives.
- No gate-level run of this bench was made.
