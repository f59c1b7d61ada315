.. ==========================================================================
.. start_accept_proof.rst    Sequential proof of the start_accept mutant
.. ==========================================================================

==========================================
Proof of the start_accept mutant
==========================================

1 Mutant
========

The mutant check of sign-off has left one survivor in every release from
1.0 to 1.4: engine 2's ``start_accept`` stuck at 1 as the condition of the
start branch of the sequencer, in the logic of the ``selected`` register
alone (mutant 106 of release 1.4's run, ``march_engine.v`` line 139 of the
patched sources, line 116 of ``rtl/``). Outside reset, the mutated engine
loads ``selected`` from its ``backgrounds`` input at every tick of its
clock, where the design loads it only when a start is accepted. Every other
register of the branch keeps ``start_accept``.

``selected`` is read only while the engine runs, to choose the next
background and, with four engines, the first background of the second
bank. While an engine is busy, the start arbiter takes no start for it, so
its field of ``start_backgrounds``, which drives ``backgrounds``, holds the
value that the accepted start loaded. The mutant therefore reloads the same
value. It had been taken as equivalent by this argument alone. The runs
below prove it.

The mutant is written as ``tests/mutants/start_accept_selected.patch``, a
deliberate mutant applied to a copy of a release's patched sources. The
bad input of the proof is ``tests/mutants/start_accept_background.patch``,
the same change made to ``current_background``, which does change what the
block does.

2 Method
========

``make start-accept-proof`` runs ``tools/mutant_proof.sh`` on release
1.4's sources (``make eco2-src``, eight engines, top ``stack_test``), on the
derivative's (``make e4-src``, four engines, top ``stack_test_e4``) and on
the bad input. Each run copies the sources twice, patches one copy, and
proves the two from reset twice side by side:

- with the equivalence tool in its sequential mode from reset, with free
  registers and all three clocks, the mutant given as the mutated
  reference lowered to Yosys gates (the tool's own messages and verdicts
  are in ``tools/mutant_proof_verdicts.txt``);
- with Yosys and ABC (``checks/seq_equiv.py``), which stand in because the
  equivalence tool gave no answer.

The open proof builds one model that holds both copies. The macros are
taken out, so that each macro input pin is compared in every step and each
macro output is a free input that both copies share. The two kit cells in
the RTL, the clock gate and the reset bypass multiplexer, are modelled from
their Liberty functions (``checks/seq_equiv_cells.v``). Yosys's
``clk2fflogic`` turns every flip-flop, latch and gated clock into logic on
one global step, and the model is written as AIGER.

The initial state and the reset are assumed as follows.

=========================  ==============================================
Item                       Assumption
=========================  ==============================================
Power-up                   every register 0 in both copies
Reset                      ``rst_n``, ``s_axi_aresetn`` and ``trst_n`` low
                           for the first 32 steps (16 core cycles), then
                           free
Core clock ``clk``         one period every two steps
``s_axi_aclk``             half the core clock, rising with it
``tck``                    free in every step, also during reset
Other inputs               free in every step, ``scan_en``, ``test_mode``
                           and ``scan_in`` included
x in the RTL               0 in both copies
=========================  ==============================================

The outputs and every macro input pin, 212 ports in all, are compared in
every step. The proof has two parts, both on the same model:

1. The auxiliary invariant, that engine 2 is busy while it runs and that its
   ``selected`` equals engine 2's field of ``start_backgrounds`` while it
   is busy, holds in both copies in every reachable state. ABC's signal
   correspondence (``scorr``) reduces the property to a constant.
2. With that invariant as a constraint (``scorr -c``), the two copies are
   equal at every compared port. The constraint removes no reachable state,
   since part 1 proves it, and the property again reduces to a constant.

Before each part, a bounded search (``bmc3``, up to 80 steps or 300 s)
looks for a short difference.

3 Results
=========

The runs were made at commit ``70a437f``, whose RTL and patches are those
of ``c1aa8e0``. The derivative's RTL was release 1.4's with
``e4/derivative.patch`` alone, since it had no RTL patch of its own yet.
The equivalence tool and the open proof ran side by side, the two builds
at the same time, at one thread each.

==============  ========================  ========================  ======
Build           Equivalence tool          Open proof                Wall
==============  ========================  ========================  ======
Release 1.4     no answer, search given   proved from reset         619 s
(8 engines)     up at 617 s of 900 s      (602 s)
Release 1.5     no answer, search given   proved from reset         636 s
(4 engines)     up at 634 s of 900 s      (427 s)
==============  ========================  ========================  ======

A first run of the equivalence tool on release 1.4 at four threads with a
budget of 1,800 s also gave no answer, after 1,162 s. It found no relation
between the registers, and its runs made the paired ``selected`` registers
differ with no port showing it. An undecided run is not taken as a pass,
so both verdicts rest on the open proof. The tool proved the unmutated
reference equal to its own lowered copy in 2 s, so neither the lowering
nor the job is what stops it.

In each open run the bounded search found no difference in 66 steps
(release 1.4) and 70 steps (release 1.5) within its 300 s, and signal
correspondence reduced both properties to constants, with 22,787 and
16,451 registers in the two models. The mutant is equivalent to the
unmutated RTL from reset in both builds. No bench test can catch it, and
it is left as a survivor of the mutant check with this proof as its reason.

The open proof alone was also run by hand, with the options that
``tools/mutant_proof.sh`` passes, on release 1.0's ``rtl/`` and on release
1.3's sources (``build/stack_test_r7/src``). Both were proved from reset,
in 590 s and 588 s. Releases 1.1 and 1.2 were not run.

Release 1.6's derivative, ``stack_test_1k`` (``make
start-accept-proof-1k``, eight engines and 1,024-word banks, on its own
sources from ``make 1k-src``), was run later on its own at commit
``835e575``, the equivalence tool at three threads with its default budget
of 1,200 s. The first run stopped in the open proof, which could not build
its model because ``checks/seq_equiv.py`` did not yet know the 1,024-word
macro; with the macro added to its list the second run gave the verdicts
below.

==============  ========================  ========================  ======
Build           Equivalence tool          Open proof                Wall
==============  ========================  ========================  ======
Release 1.6     no answer, search given   proved from reset         813 s
(1,024 words)   up at 811 s of 1,200 s    (563 s)
==============  ========================  ========================  ======

The auxiliary invariant and the equivalence at 212 output and macro pins
were both proved, so the mutant is equivalent to the unmutated RTL from
reset in release 1.6 too, and it is the one survivor of the derivative's
mutant check (19 of 20 in the control logic).

4 Bad input
===========

``make start-accept-proof-bad`` passes only when the bad input is reported
as not equivalent. It was, by both tools, in 56 s.

========================  ==============================================
Run                       Outcome
========================  ==============================================
Equivalence tool          not equivalent, bank 2's ``A_BIST_DIN[59]``
                          differs in frame 20, in 7 s
Open proof, invariant     proved (the change leaves ``selected`` alone)
Open proof, equivalence   not equivalent, difference at step 35
========================  ==============================================

The open proof's trace (``trace.txt`` of the run) holds the reset for 32
steps, then raises ``test_mode``, which passes ``rst_n`` around its
synchronizer, and ``scan_en``, which opens engine 2's clock gate. The
mutated engine loads background 3, the lowest of an empty field, at the
next core clock edge, and a compared port differs at step 35. The
equivalence tool's trace does the same with ``scan_en`` after an
eight-cycle reset.

5 Not covered
=============

- Registers that no reset sets power up at 0 in both copies, so the open
  proof covers one power-up value for them. The equivalence tool's runs,
  under its own rule for such registers, gave no answer.
- Delays, glitches and clock crossings are not modelled; the proof is of
  the RTL's zero-delay behaviour.
- Each derivative was proved on its sources at the time of its run. A
  later RTL patch needs the run again.
