.. ==========================================================================
.. interface.rst    Ports, registers and access rules of stack_test
.. ==========================================================================

==========================================
Stack test controller: external interface
==========================================

1 Overview
==========

``stack_test`` is reached through four interfaces. The neighboring image
pipeline reads and writes the eight line-buffer banks through the request
port. Software starts BIST and reads the fail logs through the AXI4-Lite
slave. A tester reaches the same functions through the 1149.1 TAP, and the
die access unit (DAU) behind the TAP opens the scan path to the die above.
Everything below is what can be seen at the pins. Bit 0 is the least
significant bit of every field.

Two constants appear throughout this document.

=================  =========  ============================================
Name               Value      Meaning
=================  =========  ============================================
``ENGINES``        8          BIST engines, one per bank
Log capacity       128        fail records per log, two words each
=================  =========  ============================================

From release 1.5 the block also exists as the derivative ``stack_test_e4``
with four engines, each testing two banks. It has the same ports and the
same register map and TAP network, and everything in sections 2 to 6 holds
for it except where section 7 gives its own value.

From release 1.6 the block also exists as the derivative ``stack_test_1k``
with eight engines and banks of 1,024 words. Everything in sections 2 to 6
holds for it except where section 8 gives its own value.

2 Clocks and resets
===================

The block has three clock domains. Each has its own active-low reset.

=================  ===============  =========  ==============================
Clock pin          Domain           Period     Reset pin
=================  ===============  =========  ==============================
``clk``            core             8.695 ns   ``rst_n``
``s_axi_aclk``     AXI              17.39 ns   ``s_axi_aresetn``
``tck``            TCK              40 ns      ``trst_n``
=================  ===============  =========  ==============================

``s_axi_aclk`` is divided from ``clk`` outside the block, and its rising
edges coincide with every other rising edge of ``clk``. ``tck`` is
asynchronous to both.

2.1 Reset timing
----------------

``rst_n`` and ``s_axi_aresetn`` are synchronized in assertion and release.
The core domain enters reset at the second rising edge of ``clk`` after
``rst_n`` is seen low and leaves it at the second rising edge after
``rst_n`` is seen high. The AXI domain does the same on ``s_axi_aclk``.
Every core and AXI register is therefore cleared on a clock edge, and every
change that crosses between the two domains is timed.

``trst_n`` resets the TAP state machine and the instruction register
directly, with no synchronizer. The TAP follows TMS from the first rising
edge of TCK after ``trst_n`` rises. The tester holds TMS high while
``trst_n`` rises, as 1149.1 advises, so the state machine stays in
Test-Logic-Reset through the release.

2.2 Reset of one domain alone
-----------------------------

A reset of one domain never creates, repeats or completes a transfer in
another. The table below gives what a reset of each domain does and what
an access in the first cycle after it sees.

.. list-table:: Effect of a reset of one domain
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Effect
     - First access after release
   * - core (``rst_n``)
     - Stops every BIST engine and returns the banks to the request port.
       Clears engine status, log record counts and dropped counts. Read
       data in flight on the request port is discarded and ``rsp_valid``
       is low. A request write accepted at the edge at which the core
       enters reset, or at the edge before, is not written. ``req_ready``
       is low from the cycle in which the core enters reset. An AXI
       transfer that waits for the core when it enters reset, or that is
       taken in the first cycle of the reset (section 4.1), completes with
       SLVERR. One presented while the core is in reset is taken once the
       core has left reset and completes normally. The TCK ends of the TAP
       handshakes are cleared at once, even with TCK stopped, with the
       valid bits and the held status and word, so a capture then shows
       ``valid`` = 0 and zero fields, and a command that the TAP issued
       before the reset is never executed after it. A command whose
       Update-DR ends while ``rst_n`` is low is not sent. One whose
       Update-DR ends at a rising edge of TCK after ``rst_n`` has risen,
       the first included, is executed once the core has left reset and
       answered with the wait of section 5.3. An Update-DR that ends as
       ``rst_n`` rises, within the recovery time of the request's clear,
       may or may not send its command. Bank and log contents are
       kept, and so is the AXI slave's stored background field (section
       4.2).
     - ``req_ready`` rises one cycle after the core leaves reset. A
       request accepted in that first cycle completes with the five-cycle
       latency, and an AXI access taken then completes normally.
   * - AXI (``s_axi_aresetn``)
     - Clears the slave's state and its handshake with the core. A
       pending window read is dropped or its word discarded, as section
       6.5 gives. A ``CONTROL`` start whose handshake has been taken is
       executed as section 6.6 gives for an abort, and gets no response.
       Clears the stored background field and ``LOG_SELECT``. No ready
       output is high while the AXI domain is in reset. A running BIST is
       not affected.
     - An access presented from the first cycle after release is taken at
       the AXI edge after the AXI domain has left reset (section 2.1), if
       the core is out of reset, and completes normally.
   * - TAP (``trst_n``)
     - Returns the TAP to Test-Logic-Reset with IDCODE selected, the DAU to
       turn-around and every SIB closed. Clears the TCK-side registers,
       the valid bits included, and the core ends of the TAP handshakes.
       The held fields of the last command are kept, because the core can
       still read them in the two core cycles that it takes to see the
       reset.
       ``up_reset_n`` is low. A BIST run is not affected, whichever
       interface started it.
     - The TAP follows TMS from the first rising edge of TCK after
       release.

3 Request port
==============

The request port serves the neighboring image pipeline on ``clk``. It is a
fixed-latency pipeline with no back pressure on the response.

=======================  =====  ==========================================
Port                     Dir    Function
=======================  =====  ==========================================
``req_valid``            in     request present
``req_ready``            out    request accepted at this edge if valid
``req_write``            in     1 write, 0 read
``req_bank[2:0]``        in     bank 0 to 7
``req_addr[8:0]``        in     word address in the bank
``req_wdata[63:0]``      in     write data, all 64 bits written
``rsp_valid``            out    read data present
``rsp_rdata[63:0]``      out    read data
=======================  =====  ==========================================

A request is accepted at a rising edge E0 of ``clk`` at which ``req_valid``
and ``req_ready`` are both high. A read accepted at E0 drives ``rsp_valid``
high with its data from just after E4 to just after E5, so the neighbor
samples it at E5. ``rsp_valid`` is high for exactly one cycle for each
read and never for a write. A write accepted at E0 is written at E2. A
read accepted at E0 returns the data of every write accepted before E0 and
of none accepted after it. A read
and a write accepted at the same E0 cannot occur, because one request is
accepted per cycle. Requests may be accepted in every cycle, to any mix of
banks.

``req_ready`` is a register output. It is low while the core domain is in
reset and while BIST owns the banks (section 6.2), and high otherwise.

4 AXI4-Lite slave
=================

The slave runs on ``s_axi_aclk``. It has a 12-bit byte address and 32-bit
data, takes ``s_axi_wstrb`` and has no ``prot`` signals. Its ports are the
standard AXI4-Lite set.

==========================================  =====  ========================
Ports                                       Dir    Channel
==========================================  =====  ========================
``s_axi_awvalid``, ``s_axi_awaddr[11:0]``   in     write address
``s_axi_awready``                           out    write address
``s_axi_wvalid``, ``s_axi_wdata[31:0]``,    in     write data
``s_axi_wstrb[3:0]``
``s_axi_wready``                            out    write data
``s_axi_bvalid``, ``s_axi_bresp[1:0]``      out    write response
``s_axi_bready``                            in     write response
``s_axi_arvalid``, ``s_axi_araddr[11:0]``   in     read address
``s_axi_arready``                           out    read address
``s_axi_rvalid``, ``s_axi_rdata[31:0]``,    out    read data
``s_axi_rresp[1:0]``
``s_axi_rready``                            in     read data
==========================================  =====  ========================

4.1 Transfers
-------------

The slave handles one transfer at a time. It takes a write when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high, raising ``s_axi_awready``
and ``s_axi_wready`` together for one cycle. A write is waiting once
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high. The slave chooses at
an AXI edge and raises the ready at the next. It chooses the write when a
write is waiting, and otherwise a read when ``s_axi_arvalid`` is high. A
write that becomes waiting after a read was chosen is taken after that
read. A write response or read data
is held until the master takes it. Address bits 1 and 0 are ignored.

Responses are OKAY (0) or SLVERR (2). A transfer that needs the core
(section 4.2, column "Core") completes with SLVERR when the core is in
reset when it is taken, or enters reset before it completes. Such a write
has no effect, and such a read returns zero data.

No ready output rises while the AXI domain or the core domain is in
reset. A ready raised at the AXI edge before the core enters reset stays
high for the first core cycle of the reset, and a transfer that needs the
core, taken then, completes with SLVERR. The slave never creates a response for a transfer that it did not
accept, and it completes every transfer that it accepted.

4.2 Register map
----------------

The register map is listed below. Unlisted addresses below 0x800 read as
zero with OKAY, and writes to them or to read-only registers are ignored
with OKAY.

=========  ===================  ======  =====  ==============================
Offset     Name                 Access  Core   Content
=========  ===================  ======  =====  ==============================
0x000      ``ID``               RO      no     0x5354_0148 (earlier
                                                releases: table below)
0x004      ``CONTROL``          RW      yes    start and backgrounds
0x008      ``STATUS``           RO      yes    summary of all engines
0x00C      ``LOG_SELECT``       RW      no     log shown in the window
0x010+4k   ``ENGINE_STATUS_k``  RO      yes    engine k, k = 0 to 7
0x040+4k   ``LOG_STATUS_k``     RO      yes    log k, k = 0 to 3
0x800      ``LOG_WINDOW``       RO      yes    one log, 0x800 to 0xFFF
=========  ===================  ======  =====  ==============================

``ID`` bits 31:16 read 0x5354, bits 11:4 give the release as two decimal
digits, major in bits 11:8 and minor in bits 7:4, and bits 3:0 the number
of engines (8, or 4 on ``stack_test_e4``). Bits 15:12 give the bank depth
code (section 8.1), which is 0 on every release up to 1.5 and on
``stack_test_e4``. Each release reads as follows.

=========  ==============  =========  ===================================
Release    ``ID``          Bits 11:4  Layout
=========  ==============  =========  ===================================
1.0        0x5354_0108     0x10       R5
1.1        0x5354_0118     0x11       ECO on R5
1.2        0x5354_0118     0x11       R6 (130 MHz grade)
1.3        0x5354_0118     0x11       R7 (130 MHz grade)
1.4        0x5354_0148     0x14       metal ECO on R7 (130 MHz grade)
1.5        0x5354_0154     0x15       R8, ``stack_test_e4`` (four engines)
1.6        0x5354_1168     0x16       R9, ``stack_test_1k`` (1,024 words)
1.7        0x5354_0148     0x14       R10 (130 MHz grade)
1.7        0x5354_0154     0x15       R11, ``stack_test_e4``
1.7        0x5354_1168     0x16       R12, ``stack_test_1k``
=========  ==============  =========  ===================================

Release 1.7 repairs the three parts of releases 1.4 to 1.6 at the reset
boundaries of the TAP and AXI handshakes (sections 2.2 and 4.1) and keeps
each part's ``ID`` and IDCODE, so neither tells a repaired die from an
earlier one.

Releases 1.2 and 1.3 have release 1.1's register function and read 0x11,
so neither the speed grade nor the power change is visible in ``ID``; the
TAP's IDCODE (section 5.1) tells a die of release 1.4 from the earlier
ones too. Until release 1.3 this section said that bits 15:8 held the
release (0x01 for 1.0, 0x11 for 1.1) and bits 7:0 the number of engines.
That reading fits release 1.0 alone. From release 1.1 the dies hold the
release in bits 11:4, so bits 15:8 read 0x01 on every release up to 1.5
and bits 7:0 are no engine count (0x18, 0x48). The text now says what every
released die returns, and both readings agree on release 1.0. Software
should compare the whole word. Everything
in this specification that is counted in core cycles holds for both
grades, and times given in ns hold as given. The fields of each register are given below.

===================  ========  ==============================================
Register             Bits      Field
===================  ========  ==============================================
``CONTROL``          7:0       ``start``: engine k starts if bit k is 1
                               (write only, reads 0)
``CONTROL``          11:8      ``backgrounds``: bit i runs data background i
``CONTROL``          12        ``abort``: stops every busy engine (write
                               only, reads 0; from release 1.1)
``STATUS``           7:0       ``busy`` of engines 7 to 0
``STATUS``           15:8      ``done`` of engines 7 to 0
``STATUS``           23:16     ``fail`` of engines 7 to 0
``STATUS``           24        ``bist_mode``: the banks belong to BIST
``STATUS``           25        ``aborted``: some engine's last run was
                               aborted (from release 1.1)
``LOG_SELECT``       1:0       log number
``ENGINE_STATUS_k``  11:0      ``records``: failing reads found in this run
``ENGINE_STATUS_k``  13:12     background now running, or last run
``ENGINE_STATUS_k``  16        ``busy``
``ENGINE_STATUS_k``  17        ``done``
``ENGINE_STATUS_k``  18        ``fail``
``ENGINE_STATUS_k``  19        ``aborted``: the last run was aborted (from
                               release 1.1)
``LOG_STATUS_k``     7:0       ``written``: records in the log, 0 to 128
``LOG_STATUS_k``     31:16     ``dropped``: records lost, saturating at
                               0xFFFF
===================  ========  ==============================================

A write to ``CONTROL`` with ``s_axi_wstrb[0]`` high and a nonzero start
field issues one start command (section 6.1). Byte lane 1 carries the
background field (bits 11:8) and the abort bit (bit 12). The slave keeps a
stored background field, which ``CONTROL`` reads back in bits 11:8.

- A write with ``s_axi_wstrb[1]`` high stores its background field. A
  start in the same write runs that field (the write's own field).
- From release 1.4, a start whose write has ``s_axi_wstrb[1]`` low runs the
  stored field, as it stands before the write. Byte and half-word stores
  to lane 0 can then start engines with the backgrounds set by an earlier
  write.
- A start that runs no background (a zero field, written or stored)
  starts no engine and responds with OKAY, as in every release.
- From release 1.1, a write with ``s_axi_wstrb[1]`` high and bit 12 set
  issues one abort command (section 6.6) instead of a start, and the start
  field of that write is ignored. Its background field is stored as for
  any other write with lane 1. Release 1.0 ignores bit 12.
- A write that ends with SLVERR, because the core is in reset or enters
  reset before the command is taken, stores nothing.
- ``s_axi_wstrb[3:2]`` and write data bits 31:13 are ignored, and
  ``CONTROL`` reads 0 in every bit but 11:8.

Each combination of the two low strobes on a ``CONTROL`` write, from
release 1.4, is given below. "Start" means a nonzero start field in lane 0;
"abort" bit 12 set in lane 1.

========  ========  ==========================  ===========================
wstrb[0]  wstrb[1]  Command                     Stored field after the write
========  ========  ==========================  ===========================
0         0         none                        unchanged
1         0         start with the stored       unchanged
                    field, if a start
0         1         abort if bit 12, else none  the write's bits 11:8
1         1         abort if bit 12, else       the write's bits 11:8
                    start with the write's
                    field, if a start
========  ========  ==========================  ===========================

The stored field is 0 after an AXI reset (``s_axi_aresetn``), so a start
written with lane 1 low and no earlier lane-1 write starts nothing and
responds with OKAY. A core reset alone (``rst_n``) leaves the stored field
as it is: the first start after it, with lane 1 low, runs the field stored
before the reset. A TAP reset does not touch it. A TAP start (section 5.3)
carries its own backgrounds and never reads the stored field.

The field of an abort write is stored too, so it becomes the field of
later starts written with lane 1 low. Firmware writes an abort with the
field that it wants kept, or stores the field again before the next such
start. The command has been taken by the core when the write response is
OKAY, which does not show that an engine started: ``busy`` in ``STATUS``
shows that.

Releases 1.0 to 1.3 run the write's bits 11:8 whatever ``s_axi_wstrb[1]``
is. AXI leaves the data of an unwritten lane undefined, so on those
releases a start written with lane 1 low runs whatever the master drives
on bits 11:8. Zeros there start nothing and still answer OKAY, and a stale
value runs backgrounds that were never asked for. A master or interconnect
that replicates a byte store on every lane puts the low four bits of the
start field in bits 11:8, so a byte store of 0x03 starts engines 0 and 1
with backgrounds 0 and 1, and one of 0x10 starts nothing and answers OKAY.
An erratum for chip firmware on releases 1.0 to 1.3 follows from this:
write ``CONTROL`` with a 16-bit or 32-bit store, with bits 11:8 holding
the backgrounds wanted and bit 12 clear (on releases 1.1 to 1.3 bit 12
aborts), and read ``busy`` in ``STATUS`` to confirm the start. A die of
release 1.4 reads ``ID`` 0x5354_0148 and IDCODE 0x2000_1001.

The write response is timed in rising edges of ``s_axi_aclk``, counted
from the edge of the write handshake to the first edge at which
``s_axi_bvalid`` is high. The times below hold when the core is out of
reset.

==========================================  ===========================
Write                                       ``s_axi_bvalid`` high at
==========================================  ===========================
issues no command (any register)            edge 2
issues a start command                      edge 5 to 10
issues an abort command (release 1.1)       edge 5 to 10
==========================================  ===========================

A read of any address but the log window has ``s_axi_rvalid`` high at
edge 2.

A start that starts no engine, because every engine that it names is busy
or it selects no background, responds at edge 5. A start that starts an
engine responds at edge 6 when the banks already belong to BIST and no
other start is waiting, and at edge 9 when it must first take the banks
(section 6.2). An abort responds at edge 5 when no start is waiting. A
command that meets a waiting start waits for it and responds by edge 10,
whether or not the start's engine is one that it stops. Section 6.6 gives
how long a TAP start waits, and a TAP start whose Update-DR falls within
50 ns of the command's handshake can hold the response.

A read at ``0x800 + 8w + 4h`` in the log window returns word ``w`` (0 to
255) of the log that ``LOG_SELECT`` names, its low half for ``h`` = 0 and
its high half for ``h`` = 1. Each window read fetches the word from the
log afresh.

5 TAP and die access
====================

5.1 TAP controller
------------------

The TAP follows the 1149.1 state machine on ``tap_tms``, with a 4-bit
instruction register. ``tap_tdo`` and ``tap_tdo_en`` change on the falling
edge of TCK. ``tap_tdo_en`` is high in Shift-IR and Shift-DR and low
otherwise, and ``tap_tdo`` is low when ``tap_tdo_en`` is low.

The instructions are listed below. The IR captures 0001. Every other code
selects BYPASS. Test-Logic-Reset selects IDCODE.

==========  ======  ========================================================
Code        Name    Data register
==========  ======  ========================================================
0001        IDCODE  32 bits, 0x2000_1001 in release 1.4 (version 2,
                    part 0x0001, maker field fixed at 0); 0x1000_1001
                    (version 1) in releases 1.0 to 1.3; 0x1000_2001
                    (version 1, part 0x0002) on ``stack_test_e4``;
                    0x1000_3001 (version 1, part 0x0003) on
                    ``stack_test_1k``
0010        STACK   the DAU and the network behind it (section 5.2)
1111        BYPASS  one bit, captures 0
==========  ======  ========================================================

The part number (bits 27:12) tells the eight-engine block (0x0001), the
four-engine derivative (0x0002) and the derivative with 1,024-word banks
(0x0003) apart, and the version field (bits 31:28) counts the revisions of
one part that a tester must tell apart at the TAP. For part 0x0001, version
1 covers releases 1.0 to 1.3, whose test access is the same, and version 2
release 1.4, the first revision made in metal on dies of an earlier
release. Part 0x0002 starts at version 1 with release 1.5, and part 0x0003
with release 1.6. A test program or BSDL file that compares the whole code
lists every code of its part or masks bits 31:28, and never masks the part
number.

A data register captures at the rising edge that leaves Capture-DR, shifts
at each rising edge that leaves Shift-DR, and updates at the rising edge
that leaves Update-DR. Shifting is least significant bit first, so bit 0 of
a register is nearest to TDO.

5.2 Die access unit and network
-------------------------------

The STACK data register is a network of segment insertion bits (SIBs). A
SIB is one shift cell with a multiplexer ahead of it and an update cell.
The shift cell captures the update cell.
When its update cell holds 1 the SIB is open, and the multiplexer feeds the
shift cell from the end of the SIB's segment, whose start is the SIB's own
scan input. When it holds 0 the segment is left out of the path.

The DAU is two SIBs, SIBa and SIBb. Their update cells form the DAU state
``{a, b}``. In the shift path SIBb is nearest to TDO, so a two-bit shift of
value ``{a, b}`` puts ``b`` in bit 0.

=======  ======================  ==========================================
State    Name                    Scan path from TDI to TDO
=======  ======================  ==========================================
00       turn-around             SIBa, SIBb
01       bypass                  SIBa, die above, SIBb
10       on-die                  on-die network, SIBa, SIBb
11       on-die plus next die    on-die network, SIBa, die above, SIBb
=======  ======================  ==========================================

Test-Logic-Reset sets state 00. In states 01 and 11 ``up_tdi`` carries
SIBa's shift cell and ``up_tdo`` feeds SIBb's multiplexer.

The on-die network is nine SIBs in a chain. From TDI they are the log-read
SIB, then the SIBs of engines 7 down to 0, so with all closed the STACK
register in state 10 is 11 bits: bit 0 SIBb, bit 1 SIBa, bit 2 engine 0's
SIB, up to bit 9 engine 7's SIB, and bit 10 the log-read SIB. An open SIB
inserts its segment just ahead of its own shift cell, on the TDI side.

=================  ======  ================================================
Segment            Length  Register
=================  ======  ================================================
engine k's SIB     16      engine register k (section 5.3)
log-read SIB       65      log-read register (section 5.4)
=================  ======  ================================================

A segment captures, shifts and updates only while it is selected, which is
while the STACK instruction is loaded, SIBa is open and its own SIB is
open. A closed segment keeps its contents, and an Update-DR never reaches
it.

5.3 Engine register
-------------------

Each engine register is 16 bits. What the tester shifts in is used at
Update-DR, and what the register captures is the engine's status as last
returned by the core.

=====  ================================  ====================================
Bits   Update                            Capture
=====  ================================  ====================================
0      ``start``                         ``valid``: status below has returned
                                         since the last update
1      ``backgrounds`` bit 0             ``busy``
2      ``backgrounds`` bit 1             ``done``
3      ``backgrounds`` bit 2             ``fail``
4      ``backgrounds`` bit 3             ``records`` bit 0
15:5   (unused)                          ``records`` bits 11:1
=====  ================================  ====================================

The ``backgrounds`` field is read only with ``start`` = 1.

Every Update-DR of a selected engine register sends one command to the
core: a start command for that engine if ``start`` is 1, else a status
request. The core answers with the engine's status, which sets ``valid``.
The tester waits at least two Run-Test/Idle cycles between that Update-DR
and the next Capture-DR, and at least three after a start while the banks
belong to the request port. A start that starts its engine is answered
once the engine's ``busy`` is up, so the answer shows ``busy`` = 1. An Update-DR that arrives while the previous
command of the same register has not been answered is ignored.

5.4 Log-read register
---------------------

The log-read register is 65 bits.

=======  ======================  =============================================
Bits     Update                  Capture
=======  ======================  =============================================
0        ``read``                ``valid``: the word below has returned since
                                 the last update
2:1      log number              data bits 1:0
10:3     word number             data bits 9:2
64:11    (unused)                data bits 63:10
=======  ======================  =============================================

In capture the data word occupies bits 64:1. An Update-DR with ``read`` = 1
reads that word of that log through the core, and the word returns with
``valid`` = 1. The same wait rule as for the engine register applies. A
read that meets a window read (section 6.5) can take one TCK cycle more,
and a capture after two Run-Test/Idle cycles can then show ``valid`` = 0.
An Update-DR with ``read`` = 0 issues nothing and keeps ``valid`` and the
word, so the tester captures again after it.

5.5 Die above
-------------

The die above receives the signals listed below. It takes TCK from the
stack's TCK TSV and never receives TMS. Every output is a register output
that changes after the rising edge of TCK.

==================  =====  ===================================================
Port                Dir    Function
==================  =====  ===================================================
``up_select``       out    SIBb open while STACK is loaded
``up_capture_en``   out    Capture-DR, gated with ``up_select``
``up_shift_en``     out    Shift-DR, gated with ``up_select``
``up_update_en``    out    Update-DR, gated with ``up_select``
``up_reset_n``      out    low in Test-Logic-Reset and while ``trst_n`` is low
``up_tdi``          out    SIBa's shift cell
``up_tdo``          in     return from the die above, into SIBb's multiplexer
==================  =====  ===================================================

Each enable is high during the TAP state that it names, exactly as the TAP
is in that state, so the die above acts at the same rising edges as this
die. The outputs hold for at least 2.5 ns after the rising edge of TCK at
the pins, so that a die above whose TCK arrives up to 2 ns later samples
the current value.

6 BIST
======

6.1 Start and run
-----------------

A start command names a set of engines and a set of data backgrounds. It
comes from the AXI ``CONTROL`` register (many engines at once) or from an
engine register (one engine); section 4.2 gives which backgrounds an AXI
start carries. Each named engine that is idle starts. A
named engine that is busy ignores the command. A command with no
background selected starts nothing. When an AXI and a TAP command reach the
same idle engine in the same core cycle, the AXI command starts it and the
TAP command finds it busy. An AXI start that selects no background, such
as one written with lane 1 low while the stored field is 0, is no start:
the TAP command then starts the engine, and the AXI response waits for it
as for a waiting start (section 4.2).

A started engine clears its ``done``, ``fail`` and ``records`` and runs
March C- once for each selected background, in the order 0 to 3, on its
own bank (engine k on bank k). March C- has six elements, each applied to
every address of the bank.

=========  ===========  ===========================================
Element    Order        Operations at each address
=========  ===========  ===========================================
0          up           write D
1          up           read D, write ~D
2          up           read ~D, write D
3          down         read D, write ~D
4          down         read ~D, write D
5          up           read D
=========  ===========  ===========================================

The four data backgrounds D are listed below.

====  =========================  ==========================
D     Value                      Pattern
====  =========================  ==========================
0     0x0000_0000_0000_0000      solid
1     0x5555_5555_5555_5555      alternate bits
2     0x3333_3333_3333_3333      alternate bit pairs
3     0x0F0F_0F0F_0F0F_0F0F      alternate nibbles
====  =========================  ==========================

Each engine issues one memory operation per core cycle, so one background
takes 5,120 operations. When the sequence ends and every record of the run
has left the engine, ``busy`` falls and ``done`` rises. A run over all
banks with one background takes at most 5,200 core cycles from the start
command to the last ``done``, and one with n backgrounds at most
5,120 n + 80. The bank contents after a run are those that
the last element leaves, D of the last background.

6.2 Bank ownership
------------------

The first start command while the banks belong to the request port takes
them for BIST. ``req_ready`` goes low at the second rising edge of ``clk``
after the edge at which the start reaches the core (section 6.6), the
fifth after the handshake of a ``CONTROL`` start. The request pipeline
drains, and the banks switch to their BIST ports with one idle cycle on
each side. Every request accepted before ``req_ready`` fell completes
normally. When no engine is busy and no start is waiting, the banks switch
back with the same guard cycles, and ``req_ready`` rises. ``bist_mode`` in
``STATUS`` is high from the first switch to the last.

6.3 Fail records and logs
-------------------------

Each failing read produces one fail record of two 64-bit words.

======  ======  ========================================================
Word    Bits    Field
======  ======  ========================================================
0       2:0     bank
0       11:3    address
0       14:12   March element, 1 to 5
0       16:15   background
0       19:17   zero
0       31:20   sequence: the engine's ``records`` count before this one,
                modulo 4,096
0       63:32   zero
1       63:0    failing-bit mask, read data XOR expected data
======  ======  ========================================================

Engines 2k and 2k+1 write log k. A log holds 128 records, record r in
words 2r and 2r+1. Each engine queues its records in a four-record FIFO,
and the log writer takes records from the two FIFOs in turn. A record that
finds its engine's FIFO full, or its log holding 128 records, is dropped
and counted in the log's ``dropped``. Once both engines of a pair are done,
``written`` plus ``dropped`` equals the sum of their ``records``, and the
records of each engine stand in the log in the order of their sequence
numbers. Records of the two engines interleave in an order that is free.

A log's ``written`` and ``dropped`` are cleared when an engine that writes
it starts while the other engine of its pair is idle, or when both engines
of the pair start in the same cycle. The equality above holds for runs
whose start cleared the log. Words at or beyond ``2 * written`` hold old
data.

6.4 Requests that meet
----------------------

The outcomes where two requests meet on one resource are given below.

.. list-table:: Concurrent requests
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - AXI and TAP start the same engine
     - The first command to reach the core starts it, and the second finds
       it busy. In the same core cycle, AXI is first if it selects a
       background (section 6.1).
   * - Start while the engine runs
     - Ignored. The status returned shows ``busy``.
   * - Start of a second engine during a run
     - The engine starts at once. The banks are already BIST's.
   * - Log read while its log is being written
     - The read returns the word as it stands when the read reaches the
       log. A record whose words are being written may be seen whole, in
       part or not at all. The order is free. Reads after ``done`` are
       stable.
   * - AXI and TAP log reads at once
     - Both are served, in an order that is free, with the timing of
       section 6.5.
   * - Start while requests are in flight
     - Every request accepted before ``req_ready`` fell completes with its
       normal latency, and BIST starts after the last of them.
   * - Request while BIST owns the banks
     - Not accepted, because ``req_ready`` is low.

6.5 Log reads
-------------

The window and the log-read register share one read path in the core,
which serves one read at a time. Each read returns the word as it stands
when the read reaches the log, so reads of one word from both ports return
the same value while the log is not being written.

A TAP read meets a window read when its Update-DR falls within 50 ns of the
window read's address handshake, before or after. Reads that meet can
delay each other, and a read that meets none is alone. For a window read,
edges are rising edges of ``s_axi_aclk`` counted from the edge of the
address handshake to the first edge at which ``s_axi_rvalid`` is high. The
timing of reads answered OKAY is given below.

==============  ==============================  ================================
Read            Alone                           Meeting a read of the other port
==============  ==============================  ================================
Window read     ``s_axi_rvalid`` at edge 6      at edge 6, 7 or 8
TAP read        ``valid`` = 1 after two         ``valid`` = 1 after three
                Run-Test/Idle cycles            Run-Test/Idle cycles
==============  ==============================  ================================

An AXI reset acts on a pending window read in one of two ways. When
``s_axi_aresetn`` is already low at the edge of the address handshake, the
read never reaches the log, gets no response and delays no TAP read. When
the reset comes later, the core serves the read and discards its word, and
the read can delay a TAP read that it meets, as in the table. The first
window read after release returns its own word, with the timing of a read
alone.

6.6 Abort (release 1.1)
-----------------------

An abort command comes only from the AXI ``CONTROL`` register (section
4.2). It names every engine that is still issuing memory operations when
the command reaches the core, and every engine whose start is waiting
there, that is, taken by the core before the engine has raised ``busy``. A
waiting start is issued first. Its engine starts as in section 6.1,
clearing its status and, by the rule of section 6.3, its log's counts, and
takes the abort in the cycle after its ``busy`` rises. An engine that has
issued its last operation and is only emptying its FIFO ignores the abort
and raises ``done`` as usual. Release 1.0 has no abort.

A named engine issues no memory operation after the cycle in which it
takes the abort. Reads issued before that cycle are still compared, and
each record found, before or after the abort, is queued and logged or
dropped as in section 6.3, so that once both engines of a pair are idle
``written`` plus ``dropped`` equals the sum of their ``records``. When the
engine's last record has left it, ``busy`` falls and ``done`` stays low.
``aborted`` in ``ENGINE_STATUS_k`` rises when the engine takes the abort
and stays high until the engine starts again or the core is reset.
``fail``, ``records`` and the background field show the run up to the
abort. ``aborted`` in ``STATUS`` is the OR of the eight engines'
``aborted``, because ``STATUS`` has only seven free bits, so firmware reads
``ENGINE_STATUS_k`` to learn which engines an abort stopped. The TAP engine
register cannot show ``aborted``, since its capture bits are all in use. It
shows a stopping engine with ``busy`` high until its last record has left,
and then ``busy`` and ``done`` low. After an abort, the contents of a named
engine's bank are those that its issued writes left, and are not otherwise
defined.

The write response of the abort is OKAY once every named engine has taken
it (section 4.2 gives the edges). When no engine is left busy and no start
is waiting, the banks return to the request port with the guard cycles of
section 6.2. The abort is complete when a ``STATUS`` read shows ``busy``
and ``bist_mode`` low. From then the status and log counts of the stopped
engines are stable, and ``req_ready`` is high by the time that read
responds. Unless the core takes a start after the abort, ``req_ready`` is
high at the latest at the 32nd rising edge of ``clk`` after the first edge
at which ``s_axi_bvalid`` is high, and at the latest at the 52nd rising
edge after the write handshake, with or without a response. A request
accepted in the first cycle that ``req_ready`` is high completes normally.

The bound is derived below, counted from the cycle in which an engine
takes the abort, for the worst case of two engines of one pair whose FIFOs
are full, with a record half written in the log writer, while the window
and the TAP read the pair's log.

=======================================================  ==============
Step after the engine takes the abort                    Core cycles
=======================================================  ==============
last operation's read through sample, capture, compare   4
the record in the log writer and ten more, two each       21
log reads that take a write cycle (two window, one TAP)   3
``busy`` falls, the banks' guard cycles, ``req_ready``    4
total                                                    32
=======================================================  ==============

The response comes at least six cycles after the engines take the abort,
so ``req_ready`` rises at most 26 cycles after the first edge at which
``s_axi_bvalid`` is high. The stated bound of 32 leaves six cycles of
margin. From the handshake, the abort reaches the engines within 20 cycles
(edge 10), which gives the second bound.

Only a start that the core takes after the abort lifts the bound, because
only such a start keeps the banks with BIST. The banks then return when
that run ends (section 6.2) or when a later abort stops it, and the bound
holds for the later abort, counted from its own handshake and response. A
start that the core ignores leaves the bound of the abort in force,
whichever interface sends it and whenever it comes. Ignored starts are
those of an engine that is busy, starting or still stopping, those that
select no background, and the start field of the abort write itself. A TAP
start that the abort names was taken before the abort and stops with it,
so the bound still counts from that abort's response, which waits for the
start.

A TAP start reaches the core at the third rising edge of ``clk`` after the
TCK edge that leaves Update-DR, or at the fourth when that TCK edge falls
too close to a ``clk`` edge for the synchronizer to take it at once. The
abort reaches the core at the third rising edge of ``clk`` after its
handshake edge. A start that the core takes waits there from the edge at
which it arrives to the end of the first cycle in which its engine's
``busy`` is high. This is 8 core cycles when the banks must first be taken
from the request port, 3 when another engine already holds them for BIST,
and between the two while the banks are changing hands. A start that the
core ignores never waits. The abort names a start that arrived at an
earlier edge. A start that arrives at the same edge is not named, because
the abort is then first, and its engine runs to its end. The abort's
response waits while any start waits at the core. A start that arrives at
the abort's own edge therefore holds it, and so does one that arrives later
while the response is still held, as at the next edge when the abort names
a busy engine.

The order and the response edge that follow are listed below for a TAP
start of an idle engine with a background. The position is that of the
TCK edge that leaves Update-DR against the handshake edge, in core cycles
at the pins. Six core cycles are 52 ns at the period of section 2. A start
that the synchronizer takes one core cycle late behaves as one whose
Update-DR is one core cycle later.

=============================  =======  ==================  ==================
Update-DR against handshake    First    Response, banks at  Response, another
                                        the request port    engine running
=============================  =======  ==================  ==================
more than 6 cycles earlier     start    edge 5              edge 5
6 to 4 cycles earlier          start    edge 6              edge 5
4 to 2 cycles earlier          start    edge 7              edge 5
2 to 1 cycles earlier          start    edge 8              edge 5
less than 1 cycle earlier      start    edge 8              edge 6
at the edge to 1 cycle later   abort    edge 9              edge 6
1 to 2 cycles later            abort    edge 5              edge 7
more than 2 cycles later       abort    edge 5              edge 5
=============================  =======  ==================  ==================

The table gives the design's behaviour, which is not guaranteed at the
pins to better than one core cycle. Firmware and a tester rely on a window
of 50 ns instead. A TAP start meets the abort when its Update-DR falls
within 50 ns of the abort write's handshake edge, before or after, and the
order of the two is then free. A start more than 50 ns earlier is always
first, and one more than 50 ns later is always second and never holds the
response. Every response comes by edge 10.

The outcomes where an abort meets another event are listed below.

.. list-table:: Abort meeting other events
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Abort and start in one ``CONTROL`` write
     - The write is an abort. Its start field is ignored, and no engine
       starts.
   * - Abort with no engine busy and no start waiting
     - No effect on the engines, their status or the banks. The write
       responds OKAY at edge 5.
   * - Abort and a TAP start of an idle engine that meets it
     - The order is free. Either the start reaches the core first, and the
       engine starts and takes the abort, or the abort is first, and the
       engine then starts and runs to its end. In the same core cycle the
       abort is first, as AXI is for starts. In either order the abort's
       response can wait for the start, as the table above gives.
   * - Abort and a TAP start of an idle engine whose Update-DR is more
       than 50 ns earlier than the handshake
     - The start reaches the core first. The engine starts and takes the
       abort, unless it has already issued its last operation. The
       response waits for the start only while it still waits at the core.
   * - Abort and a TAP start of an idle engine whose Update-DR is more
       than 50 ns later than the handshake
     - The abort finds the engine idle and responds at edge 5. The engine
       starts and runs to its end, and the bound on ``req_ready`` does not
       apply to this abort.
   * - Abort while the banks switch to BIST for a waiting start
     - The switch completes, the engine starts and takes the abort in the
       cycle after its ``busy`` rises, and the banks switch back once its
       records have left it. The response comes by edge 10.
   * - Abort while an engine's FIFO holds records and its log is full
     - The FIFO empties into ``dropped``. ``written`` plus ``dropped``
       equals the sum of ``records``.
   * - Start of an engine that is still stopping, from either interface
     - Ignored, as for any busy engine. An AXI write responds OKAY. The
       bound on ``req_ready`` still holds. Firmware restarts only after the
       abort is complete.
   * - Start with no background near an abort, from either interface
     - Ignored. It does not hold the abort's response and does not lift
       the bound on ``req_ready``.
   * - Start after the abort is complete
     - The engine clears ``done``, ``fail``, ``records`` and ``aborted``
       and runs as in section 6.1. Both engines of its pair are then idle
       or start together, so its log's ``written`` and ``dropped`` are
       cleared (section 6.3).
   * - Core reset during an abort write
     - The write completes with SLVERR, and the reset stops every engine
       and clears status and counts as in section 2.2, ``aborted``
       included.
   * - AXI reset during an abort write
     - The slave gives no response. When ``s_axi_aresetn`` is already low
       at the rising edge before the handshake edge, the abort is never
       executed. Otherwise it is executed in full, and ``req_ready`` rises
       within the bound counted from the handshake.
   * - TAP reset during an abort
     - No effect on the abort.
   * - Request in the first cycle that ``req_ready`` is high after an
       abort
     - Accepted, with the five-cycle read latency. A write is written and
       read back normally.

The testbench checks the rules on starts near an abort as listed below.
Its test names are given in parentheses; the tests marked release 1.4 are
in that release's testbench only.

.. list-table:: Testbench coverage of starts near an abort
   :header-rows: 1
   :widths: 20 42 38

   * - Rule
     - Checked
     - Not checked
   * - Starts that lift the bound on ``req_ready``
     - The testbench places 17 TAP starts with no background from about
       80 ns before to 80 ns after the handshake of an abort with no engine
       busy (``abort_meet``). The response must come at edge 5 and
       ``req_ready`` must be high at every core edge. The bound is checked
       from an abort that named a TAP start, and from a second abort where
       the first found the engine idle and it ran on. It is also checked
       after an abort and a start in one write (``abort``).
     - Until release 1.3, a TAP start of a busy or stopping engine near an
       abort is not placed, and the ignored AXI start of stopping engines
       (``abort``) is measured but not judged. Release 1.4 places nine TAP
       starts of a running or stopping engine from 80 ns before to 80 ns
       after the handshake, with a byte-store start that the abort write
       left with no field (``abort_ignored``), and judges the ignored start
       in ``abort`` (18 cycles after the response, bound 32).
   * - How long a TAP start waits
     - The testbench places 74 TAP starts of engine 5, with the banks at
       the request port, from about 110 ns before to 110 ns after the
       handshake edge (``abort_meet``). A start more than 50 ns earlier
       must be first, and one more than 50 ns later must be second with
       the response at edge 5. Every response must come at edge 5 to 10,
       and at least one must have waited for a start that the abort named.
     - Until release 1.3, either order is accepted inside the 50 ns
       window, the response edge of each row of the table above is not
       compared, starts with another engine running are not placed, and a
       late synchronizer is not covered. Release 1.4 compares each start of
       ``abort_meet`` with the table's order and response edge, to one core
       cycle, and places 23 starts with engine 7 holding the banks and 36
       whose Update-DR edge falls on a core edge or 1 ps ahead of it, which
       the synchronizer takes a cycle late or at once (``abort_window``).
       The rows' bounds at exactly 50 ns are allowed one core cycle either
       way.

7 Four-engine derivative (release 1.5)
======================================

``stack_test_e4`` is release 1.4's function built with four engines under a
name of its own, for a base die with less room. Engine k tests banks 2k and
2k+1 one after the other and writes log k alone. The ports and their
timing, the register map, the AXI transfers and responses, the TAP
instructions and the network behind them are those of sections 2 to 6. The
core runs at 8.695 ns (115 MHz), and the derivative has no 130 MHz grade.
This section gives every value that the engine count changes.

7.1 Identification
------------------

A die of the derivative identifies itself at both interfaces as listed
below.

==========  ============  ====================================================
Register    Value         Fields
==========  ============  ====================================================
``ID``      0x5354_0154   release 1.5 in bits 11:4, four engines in bits 3:0
IDCODE      0x1000_2001   version 1, part number 0x0002, maker field (bits
                          11:1) 0, bit 0 set
==========  ============  ====================================================

Software takes the engine count from ``ID`` bits 3:0 and names only engines
below it in a start. A tester tells the two parts apart by the IDCODE's part
number, which the eight-engine block holds at 0x0001 in every release. The
maker field reads 0 on both parts. It is fixed in the block's layout, so the
chip cannot place its own maker code there.

7.2 Registers
-------------

The fields whose content depends on the engine count are listed below.
Every other field reads and acts as in section 4.2.

.. list-table:: Register fields at four engines
   :header-rows: 1
   :widths: 24 14 62

   * - Register
     - Bits
     - At four engines
   * - ``CONTROL``
     - 3:0
     - ``start`` of engines 3 to 0
   * - ``CONTROL``
     - 7:4
     - ignored, as a start of a busy engine (section 7.3), and read 0
   * - ``STATUS``
     - 3:0, 11:8, 19:16
     - ``busy``, ``done`` and ``fail`` of engines 3 to 0, each over both
       banks of its engine
   * - ``STATUS``
     - 7:4, 15:12, 23:20
     - read 0
   * - ``STATUS``
     - 25
     - ``aborted``: the OR of the four engines' ``aborted``
   * - ``ENGINE_STATUS_0`` to ``_3``
     - 19:0
     - as in section 4.2, over both banks of the engine. Bits 13:12 give
       the background on the bank under test (section 7.5).
   * - ``ENGINE_STATUS_4`` to ``_7``
     - 31:0
     - read 0 with OKAY. They still need the core, so a read while the core
       is in reset completes with SLVERR and zero data, as for the other
       engines.
   * - ``LOG_STATUS_k``
     - 31:0
     - log k, which engine k writes alone (section 7.6)

7.3 Starts that name absent engines
-----------------------------------

Engines 4 to 7 do not exist in the derivative. A start that names one of
them is treated as a start of a busy engine, which section 6.1 ignores, and
the engines of the same command that exist start as usual. No engine is
started in their place. The outcomes are listed below.

.. list-table:: Starts that name engines 4 to 7
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - AXI start naming engines among 4 to 7 alone, with a background
     - No engine starts, and the banks stay at the request port. The
       write responds OKAY at edge 5, or by edge 10 when it meets a waiting
       start (section 4.2). Lane 1 stores its background field as in any
       ``CONTROL`` write.
   * - AXI start naming engines of 0 to 3 and of 4 to 7
     - The idle engines among 0 to 3 start, and the write responds at the
       edge that section 4.2 gives for them (edge 6 or 9). Bits 7:4 have no
       effect.
   * - AXI start naming engines among 4 to 7 alone, near an abort
     - An ignored start (section 6.6). It does not hold the abort's
       response and does not lift the bound on ``req_ready``.
   * - TAP start through engine register 4 to 7
     - Nothing starts. The command is answered as a status request, so the
       next capture after the wait of section 5.3 shows ``valid`` = 1 with
       ``busy``, ``done``, ``fail`` and ``records`` all 0.
   * - Abort
     - Names only engines among 0 to 3, because engines 4 to 7 are never
       busy.

The response is OKAY, as for every start that finds nothing to do, because
SLVERR is kept for a transfer that the core could not take (section 4.1).
After such a start ``done`` stays 0 for the absent engines, so firmware
written for eight engines that waits for their ``done`` never finishes. It
must mask the start field with the count read from ``ID``.

7.4 TAP network and scan lengths
--------------------------------

The derivative keeps all eight engine SIBs and engine registers, so the
STACK register has the lengths and bit positions of section 5.2, and a test
program shifts the same lengths on both parts. The lengths are listed below.
The die above adds its own length in states 01 and 11.

=================================================  ======
Register or path                                   Bits
=================================================  ======
instruction register                               4
IDCODE                                             32
BYPASS                                             1
STACK in state 00 or 01                            2
STACK in state 10 or 11, every SIB closed          11
each open engine SIB, engines 0 to 7, in addition  16
open log-read SIB, in addition                     65
STACK in state 10, every SIB open                  204
=================================================  ======

The SIBs of engines 4 to 7 open and close as any other, and their engine
registers shift, update and capture as in section 5.3. Their captured
status is always zero apart from ``valid``, and a start through them is
ignored (section 7.3). The log-read register reads logs 0 to 3, as on the
eight-engine block.

An absent engine captures as an idle engine that has never run, and nothing
in the network marks it as absent. A test program written for the
eight-engine block that starts engines 4 to 7 and waits for their ``done``
therefore never ends on the derivative. It reads the IDCODE part number
first (section 7.1) and leaves engines 4 to 7 out only on part 0x0002.
From release 1.6 the part number 0x0003 has all eight engines too
(section 8.1).

7.5 March sequence and BIST time
--------------------------------

A started engine k runs March C- once for each selected background, in the
order 0 to 3, on bank 2k, and then the same backgrounds in the same order on
bank 2k+1. The first write of bank 2k+1 (element 0 at address 0) is issued
in the core cycle after the last read of bank 2k, so the change of bank
costs no cycle. Only the bank under test is enabled, so bank 2k+1 keeps its
contents until its turn. After a run, both banks of the engine hold D of the
last background.

``busy`` stays high across both banks, and ``done`` rises once the sequence
on bank 2k+1 has ended and every record of the run has left the engine.
``fail`` and ``records`` cover both banks. The background field of
``ENGINE_STATUS_k`` counts through the selected backgrounds on bank 2k and
again on bank 2k+1, and no register shows which bank is under test.

One background takes 5,120 operations on each bank at one operation per
core cycle, so 10,240 for both. The four engines run at the same time. A
run over all banks with n backgrounds selected (n = 1 to 4) takes at most

    T(n) = 10,240 n + 160 core cycles,

counted from the core edge of the ``CONTROL`` write's handshake to the first
core edge at which ``req_ready`` is high again. The testbench's figure
``march_cycles`` counts between the same two edges on both parts. Section
6.1 counts the eight-engine block's bound from the start command to the last
``done``, an interval that lies within this one. The 160 cycles cover taking
the banks (section 6.2), the read pipeline, the last records and the return
of the banks, none of which grows with the number of banks. A run with one
background takes at most 10,400 core cycles, twice the eight-engine
block's 5,200. The bounds and times at the period of section 2 are listed
below.

===========  =============  =========
Backgrounds  Core cycles    Time
===========  =============  =========
1            10,400         90.4 us
2            20,640         179.5 us
3            30,880         268.5 us
4            41,120         357.5 us
===========  =============  =========

The banks stay with BIST for the whole run, so ``req_ready`` is low for up
to T(n) cycles, twice as long as on the eight-engine block. For a start
through the TAP the bound counts from the core edge at which the start
arrives, the third or fourth rising edge of ``clk`` after the TCK edge that
leaves Update-DR (section 6.6). The TAP does not see ``req_ready``, so a
tester takes the end of the run from ``done`` in the engine register.

7.6 Fail records and logs
-------------------------

Each engine writes one log, as listed below. The record format is that of
section 6.3, and its bank field gives the bank of the failing read.

=====  ==========  ===========================
Log    Engine      Bank field in its records
=====  ==========  ===========================
0      0           0 or 1
1      1           2 or 3
2      2           4 or 5
3      3           6 or 7
=====  ==========  ===========================

The sequence numbers of an engine's records count on across the change of
bank. A log holds its engine's records in the order of their sequence
numbers, those of bank 2k first, with no record of another engine among
them. The log writer takes one record from the engine's FIFO every two core
cycles, less the cycles that log reads take. A record that finds the FIFO
holding four records, or the log holding 128, is dropped and counted in the
log's ``dropped``, as in section 6.3. A log that faults of bank 2k fill
therefore holds no record of bank 2k+1, and every later record of the run,
from either bank, is counted in ``dropped``.

Log k's ``written`` and ``dropped`` are cleared whenever engine k starts,
because the log has no second engine to wait for. Once the engine is idle
after a run, whether done or aborted, ``written`` plus ``dropped`` equals
the number of failing reads of the run. ``records`` is 12 bits wide and
equals that number modulo 4,096. Two banks with one background can give
5,120 failing reads, so on the derivative ``records`` can wrap in a
one-background run, while ``fail`` stays exact. Firmware that needs the
whole count takes ``written`` plus ``dropped``. The TAP shows ``records``
and the sequence numbers only modulo 4,096 and has no view of ``written``
or ``dropped``, so a tester through the TAP takes ``fail`` as the verdict
of a run.

7.7 Abort
---------

The abort acts as in section 6.6 on the engines among 0 to 3 that are busy
or starting. It can be taken in any cycle of the run, and the operation of
the cycle in which the engine takes it is still issued (section 6.6).
An engine that takes the abort in the cycle of bank 2k's last read, or
earlier, issues no operation to bank 2k+1, which keeps its contents. One
that takes it in the next cycle has also written word 0 of bank 2k+1 with D
of the first selected background. Every read that the engine has issued is
still compared, and each record carries the bank of its read. The last
operation of the run, after which an engine ignores the abort, is the last
read of bank 2k+1, so an abort near the end of bank 2k still stops the
engine.

No register shows which bank an engine was testing when it took the abort.
Software therefore treats the contents of both banks of an aborted engine
as undefined, as section 6.6 does for the one bank of an engine on the
eight-engine block.

The bound on ``req_ready`` is derived below as in section 6.6, for one
engine whose FIFO is full, with a record half written in the log writer,
while the window and the TAP read its log.

=======================================================  ==============
Step after the engine takes the abort                    Core cycles
=======================================================  ==============
last operation's read through sample, capture, compare   4
the record in the log writer and five more, two each      11
log reads that take a write cycle (two window, one TAP)   3
``busy`` falls, the banks' guard cycles, ``req_ready``    4
total                                                    22
=======================================================  ==============

The stated bounds stand, so ``req_ready`` is high at the latest at the
32nd rising edge of ``clk`` after the first edge at which ``s_axi_bvalid``
is high, and at the latest at the 52nd after the write handshake. The
testbench placements of section 6.6 that use engine 5, and engine 7 to hold
the banks, use engines 1 and 3 on the derivative.

8 Derivative with 1,024-word banks (release 1.6)
================================================

``stack_test_1k`` is release 1.4's function with each of the eight
line-buffer banks holding 1,024 words of 64 bits, under a name of its own.
It has eight engines, one per bank, and four logs of 128 records, as in
sections 1 to 6. The request port gains one address bit. Every other port
and its timing, the register map, the AXI transfers and responses, the TAP
instructions and the network behind them are those of sections 2 to 6. The
core runs at 8.695 ns (115 MHz), and the derivative has no 130 MHz grade.
This section gives every value that the bank depth changes.

8.1 Identification
------------------

A die of the derivative identifies itself at both interfaces as listed
below.

==========  ============  ====================================================
Register    Value         Fields
==========  ============  ====================================================
``ID``      0x5354_1168   0x5354 in bits 31:16, bank depth code 1 in bits
                          15:12, release 1.6 in bits 11:4, eight engines in
                          bits 3:0
IDCODE      0x1000_3001   version 1, part number 0x0003, maker field (bits
                          11:1) 0, bit 0 set
==========  ============  ====================================================

The bank depth code d in ``ID`` bits 15:12 gives 512 x 2^d words in each
bank, and the word address is 9 + d bits wide. Software reads ``ID`` and
takes the depth from d, and the engine count from bits 3:0. The TAP has no
register that shows the depth, so a tester takes it from the IDCODE part
number. The parts read as follows.

=================================  =========  ===========  =======  =========
Part                               ``ID``     IDCODE part  Words    Address
                                   15:12      number       a bank   bits
=================================  =========  ===========  =======  =========
``stack_test``, releases 1.0-1.4   0          0x0001       512      9
``stack_test_e4``, release 1.5     0          0x0002       512      9
``stack_test_1k``, release 1.6     1          0x0003       1,024    10
=================================  =========  ===========  =======  =========

Engines 4 to 7 exist on part 0x0003. A test program starts them on parts
0x0001 and 0x0003 and leaves them out only on part 0x0002 (section 7.4).
A program that started them only on part 0x0001, as section 7.4 said up
to release 1.5, leaves banks 4 to 7 of this part untested. A test program
stops on a part number that it does not know rather than fall back to four
engines.

8.2 Request port
----------------

The request port has one port of its own width, given below. Every other
port is that of section 3.

=======================  =====  ==========================================
Port                     Dir    Function
=======================  =====  ==========================================
``req_addr[9:0]``        in     word address in the bank, bit 9 the most
                                significant
=======================  =====  ==========================================

Every rule of section 3 holds for all 1,024 addresses, whatever the value
of ``req_addr[9]``. A read accepted at E0 drives ``rsp_valid`` and its data
from just after E4 to just after E5, a write accepted at E0 is written at
E2, and requests may be accepted in every cycle.

8.3 Registers
-------------

No register holds a bank address, and every register and field of section
4.2 reads and acts as given there, with ``ID`` as in section 8.1.
``ENGINE_STATUS_k`` and ``LOG_STATUS_k`` keep their fields, and the log
window returns the words of section 8.4 in the places of section 4.2.

One background fails at most 5,120 reads of one bank (five reads at each of
1,024 addresses), so ``records``, which counts modulo 4,096, can wrap in a
one-background run while ``fail`` stays exact. The sequence field of the
records wraps with it. Once both engines of a pair are idle after a run
whose start cleared their log, ``written`` plus ``dropped`` equals the
number of failing reads of the two engines, and each engine's ``records``
gives its own number modulo 4,096. The equality of sections 6.3 and 6.6
between ``written`` plus ``dropped`` and the sum of the two ``records``
therefore holds here only modulo 4,096. In a run whose start cleared the
log, ``dropped`` does not saturate, because the two engines of a pair fail
at most 40,960 reads in a run of four backgrounds. Runs started while the
other engine of the pair is busy do not clear the log, and their counts
add up until ``dropped`` saturates at 0xFFFF. Firmware that needs an
engine's whole count starts it while the other engine of the pair is idle,
keeps that engine idle until the run ends, and then takes ``written`` plus
``dropped``. The TAP shows ``records`` and the sequence numbers only modulo
4,096 and has no view of ``written`` or ``dropped``, so a tester through
the TAP takes ``fail`` as the verdict of a run.

8.4 Fail records
----------------

Each failing read produces one record of two 64-bit words, as in section
6.3. In word 0 the address is 10 bits wide, and the fields above it move up
by one bit. Word 0 at 1,024 words is laid out as follows.

======  ======  ========================================================
Word    Bits    Field
======  ======  ========================================================
0       2:0     bank
0       12:3    address
0       15:13   March element, 1 to 5
0       17:16   background
0       19:18   zero
0       31:20   sequence: the engine's ``records`` count before this one,
                modulo 4,096
0       63:32   zero
1       63:0    failing-bit mask, read data XOR expected data
======  ======  ========================================================

The sequence and word 1 keep their places. Software that decodes word 0
takes the address width from the bank depth (section 8.1).

8.5 TAP network and scan lengths
--------------------------------

The TAP instructions and every register length are those of sections 5.1
to 5.4: the engine registers are 16 bits, the log-read register 65 bits,
and the STACK register has the lengths and bit positions of section 5.2
(listed in full in section 7.4). A test program therefore shifts the same
lengths on all three parts. The scan chains stay eight, on
``scan_in[7:0]`` and ``scan_out[7:0]``, and their lengths change with the
flops of the wider addresses. The integration notes give them.

8.6 March sequence and BIST time
--------------------------------

Each engine runs March C- on its own bank as in section 6.1, over addresses
0 to 1,023 in the upward elements and 1,023 to 0 in the downward ones. One
background takes 10,240 operations, at one operation per core cycle, and
the eight engines run at the same time. A run over all banks with n
backgrounds selected (n = 1 to 4) takes at most

    T(n) = 10,240 n + 160 core cycles,

counted as in section 7.5, from the core edge of the ``CONTROL`` write's
handshake to the first core edge at which ``req_ready`` is high again. That
interval contains the one of section 6.1, from the start command to the
last ``done``, so the bound holds for both. A run with one background takes
at most 10,400 core cycles, 90.4 us at the period of section 2, and the
bounds for two to four backgrounds are those of the table in section 7.5.

The banks stay with BIST for the whole run, so ``req_ready`` is low for up
to T(n), twice as long as on release 1.4. For a start through the TAP the
bound counts from the core edge at which the start arrives (section 6.6),
and a tester takes the end of the run from ``done`` in the engine register.

8.7 Abort
---------

The abort acts as in section 6.6, and none of the steps of its bound
depends on the bank depth. ``req_ready`` is high at the latest at the 32nd
rising edge of ``clk`` after the first edge at which ``s_axi_bvalid`` is
high, and at the latest at the 52nd after the write handshake. An engine
that takes the abort in the cycle of its last read has issued all 10,240 n
operations of the run and still ends with ``aborted`` high and ``done``
low. The contents of an aborted engine's bank are not defined.
