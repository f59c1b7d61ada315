.. ==========================================================================
.. 1k_bench.rst    Bench runs of the 1,024-word derivative, release 1.6
.. ==========================================================================

=========================================================
Release 1.6: bench of the 1,024-word derivative
=========================================================

1 Bench
=======

The derivative's bench is the locked bench with release 1.1's and release
1.4's bench patches and ``1k/bench.patch`` after them, built by
``make 1k-src`` into ``build/stack_test_1k/src/tb`` with the derivative's
RTL patch. It drives ``stack_test_1k``, whose eight banks hold 1,024 words
each (interface section 8). The model runs March C- over 1,024 addresses, so one background is
10,240 operations, and it builds word 0 of each fail record with the
address in bits 12:3, the element in 15:13, the background in 17:16 and
zero in 19:18. The patch adds the bank model
``tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v``, the 512-word model with
1,024 words and a 10-bit address, which the sign-off configuration names.

The patch header names each changed expectation of the locked bench. The
main ones are ``ID`` 0x5354_1168, IDCODE 0x1000_3001, the 10-bit
``req_addr``, the record format, and the bound of 10,400 cycles on
``march_cycles``. The random traffic now uses hot addresses at both ends
of both halves of a bank, and each sparse fault set gains four faults in
the upper half, three of them 512 words above a fault of the same bank.
The tests that the exit criteria name keep their form and run at 1,024
words: ``dau`` (the four DAU states), ``bist_tap`` and ``bist_axi`` (one
background over all banks, logs read through the TAP and through the
window), and ``reset_core``, ``reset_axi`` and ``reset_tap``.

The tests below were added, each appended to a run of ``1k/design.json``,
since the bench holds twelve runs at most.

.. list-table:: Tests added for the derivative
   :header-rows: 1
   :widths: 14 26 60

   * - Test
     - Run
     - Checks
   * - ``halves``
     - ``request,halves``
     - Words at a and a + 512 in every bank, for both ends of the lower
       half and each address bit below bit 9 alone and its complement,
       the lower half written first. Reads change half every cycle, and
       96 writes are each followed at once by reads of the other half and
       of the written word. Every read gives its data at E5, and
       ``rsp_valid`` is low at every other edge.
   * - ``high_records``
     - ``backgrounds,high_records``
     - Faults at a and a + 512 on other bits, at 511 or 512, and near
       1,023 in every bank, over backgrounds 1 and 3. The run ends within
       T(2) = 20,640 cycles, every record matches the model with none
       dropped, each bank gives at least four records
       above address 511, and log 3 read through the log-read register
       equals the window's words.
   * - ``abort_end``
     - ``control_timing,abort_end,abort,abort_meet,abort_reset``
     - Engine 1 alone, aborts aimed from four operations before the last
       one of a one-background run to four after, and from two before the
       change to the second background to three after. A done engine has
       issued all 10,240 operations. A stopped engine's records, status
       and bank words, among them those that element 0 of the second
       background wrote, fit the operations seen at the pins. Both
       outcomes at the end and both sides of the change are reached. Its
       aborts count in ``abort_ready_cycles``.
   * - ``first_access``
     - ``reset_tap,first_access``
     - With requests flowing: a core reset whose first request, a write
       512 words above a kept word, is taken when ``req_ready`` first
       rises; an AXI reset alone whose first access, an ID read waiting
       at release, is taken in the first cycle; a TAP reset alone after
       which IDCODE is scanned from the first TCK edge. ``req_ready``
       stays high across the AXI and TAP resets.

2 Checks on broken RTL
======================

Each new check was seen to fail on a copy of the derivative's patched RTL
(``build/stack_test_1k/src/rtl``) with one line changed, or two where
noted, built with Verilator and run with this bench in a scratch folder.
Every copy was run with all twelve runs and with each new test alone.
The table gives the test alone that belongs to the check and its first
message. The T(2) bound of ``high_records`` was added after this table
was made, and its copy alone was run again with the final bench.

.. list-table:: New checks against broken RTL
   :header-rows: 1
   :widths: 28 34 38

   * - Check
     - Broken line
     - Result
   * - ``ID`` 0x5354_1168
     - ``DEPTH_CODE`` from ``$clog2(WORDS) - 10``
     - ``first_access`` reads 0x5354_0168; ``request``, ``bist_axi``,
       ``control_timing`` and ``reset_axi`` fail on ``ID`` too
   * - IDCODE 0x1000_3001
     - ``IDCODE`` back to 0x2000_1001
     - ``first_access`` and ``dau`` capture 0x2000_1001
   * - a and a + 512 told apart (``halves``)
     - ``req_addr[9]`` dropped at the request register
     - bank 0 address 0 reads the word written at 512, 40 errors
   * - read data at E5 in both halves (``halves``)
     - functional read enable of a bank port low for addresses above 511
     - read of bank 0 address 512 has ``rsp_valid`` low at E5
   * - records above 511 (``high_records``)
     - the engine's top address bit tied to 0 at the bank
     - ``ENGINE_STATUS_0`` counts 4 records against 20, 533 errors;
       ``abort_end`` counts 2,048 records after 10,236 operations
   * - address field of the record (``high_records``)
     - bit 9 of the record's address field tied to 0
     - log 0 record 1 has word 0 0x12000 against 0x13000, 103 errors
   * - record format (``high_records``, ``abort_end``)
     - release 1.4's format, address 11:3 and element 14:12
     - word 0 0x9191 against 0x12191, 160 errors
   * - abort near the end of the pass (``abort_end``)
     - abort not taken in March element 5
     - abort at the change of background not complete, 5,602 operations
       on bank 1 after the response
   * - done only after every operation (``abort_end``)
     - ``done_state`` set at every end of a run
     - engine 1 done after 10,236 operations
   * - ``march_cycles`` at most 10,400 (``workload``), T(2)
       (``high_records``)
     - element counter wraps after 6, not 5
     - all-bank run took 12,307 core cycles; two backgrounds took 24,596
       against 20,640
   * - first request after a core reset (``first_access``)
     - ``req_ready`` held low two more cycles after reset (two lines)
     - ``req_ready`` first high at edge 328, release seen at 323
   * - first access after an AXI reset (``first_access``)
     - slave readies held off two more cycles after reset (two lines)
     - ID read taken at AXI edge 470, release seen at 465
   * - first TCK edge after a TAP reset (``first_access``)
     - TAP state held in Test-Logic-Reset one edge after ``trst_n`` rises
       (two lines)
     - ``up_reset_n`` low in Select-DR, IDCODE scan lost

A delay of one cycle of ``req_ready`` or of the AXI readies after reset
was first tried and passed, since the locked bench accepts the first
access at the third or fourth edge after release. Two cycles were needed
to leave that window.

3 Results
=========

``make 1k-function THREADS=4`` (``signoff run signoff/stack_test_1k.toml
-j 4 --only lock,design,bench``) gave PASS for lock and bench. All twelve
runs end with BENCH PASS and take 13.0 s of simulation in all. Design
failed on one item outside the bench: ``macros: 1 macros of the RTL are
missing from "macros": RM_IHPSG13_1P_512x64_c2_bm_bist``, which the RTL
names in the branch of ``bank_ram`` for 512 words.

.. list-table:: Bench runs on the derivative's patched RTL
   :header-rows: 1
   :widths: 55 12 33

   * - Run
     - Result
     - Figures
   * - ``request,halves``
     - pass
     -
   * - ``dau,abort_window``
     - pass
     -
   * - ``bist_tap,abort_ignored``
     - pass
     -
   * - ``bist_axi,strobes``
     - pass
     -
   * - ``backgrounds,high_records``
     - pass
     - T(2) 20,501 cycles; 40 records in each log, 25 or 26 above 511
   * - ``overflow``
     - pass
     -
   * - ``reset_core``
     - pass
     -
   * - ``reset_axi,control_reset``
     - pass
     -
   * - ``reset_tap,first_access``
     - pass
     - first request at release + 3
   * - ``workload``
     - pass
     - ``march_cycles`` 10,260
   * - ``log_wait``
     - pass
     -
   * - ``control_timing,abort_end,abort,abort_meet,abort_reset``
     - pass
     - ``abort_ready_cycles`` 20; 6 stopped, 3 done, 2 of 6 past the
       change of background

Before the RTL patch existed, the same runs passed in Verilator on a copy
of release 1.4's RTL widened by hand, and ``request,halves`` and
``reset_tap,first_access`` passed on that copy in the simulator too.

4 Coverage and mutants
======================

``make 1k-mutants THREADS=4`` ran coverage and mutants on the derivative's
sources with the tests of section 1. It gave the figures below. Design
failed there on the same item as in section 3.

=====================================  ==================  ===========
Figure                                 Result              Target
=====================================  ==================  ===========
lines                                  98.6%               90%
branches                               97.1%               90%
mutants, all modules                   30 of 30            26 of 30
mutants, control logic                 19 of 20            14 of 20
=====================================  ==================  ===========

The one survivor is mutant 106, engine 2's ``start_accept`` stuck at 1 in
``selected``, which survives in every release and is proved equal to the
design in "Proof of the start_accept mutant". No test can catch it, so
none was added and the design was not changed. Of the other draws, one was
proved equivalent (engine 5's ``mask_bank`` stuck at 0) and two were set
aside by rule. The ten points not covered are those of release 1.4's
block: default arms of two state machines, four AXI wait states, a start
that waits while the banks are being released, a capture while an engine
answer arrives, and two TAP state arms.

5 Not checked
=============

- The patched sources at ``WORDS`` = 512 are not run by this bench, which
  may not override the design's parameters, so the claim that they behave
  as release 1.4 is unchecked here.
- A TAP start's run time at 1,024 words is not measured.
- An abort placed at one exact operation is not reached, because the AXI
  clock moves the handshake in steps of two core cycles. The trials
  reached 10,236, 10,238, 10,240 and 10,242 operations.
- ``dropped`` at its ceiling is reached by ``overflow`` as before, and a
  record count that wraps (5,120 failing reads of one engine in one
  background) is read through AXI only.
- No gate-level run of this bench was made.
