=====================
Morwell-DET Interface
=====================

Morwell-DET is seen through five interfaces: the sample port and the report
port in the core clock ``clk``, an AHB-Lite slave in ``hclk`` for the
registers and memories, an IEEE 1149.1 TAP in ``tck`` for identification and
memory BIST, and the scan ports. The behaviour behind the ports is specified in the Morwell-DET Specification.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - Sample word valid
   * - ``smp_data``
     - in
     - 32
     - ``clk``
     - Sample word
   * - ``smp_ready``
     - out
     - 1
     - ``clk``
     - Sample input ready
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - Report valid
   * - ``rpt_data``
     - out
     - 64
     - ``clk``
     - Report word
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - Report accepted
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB reset, active low
   * - ``hsel``, ``hwrite``, ``hready``
     - in
     - 1
     - ``hclk``
     - AHB-Lite slave select, direction, bus ready
   * - ``haddr``
     - in
     - 16
     - ``hclk``
     - Byte address
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - Transfer type
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - Transfer size
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - Write data
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - Read data
   * - ``hreadyout``, ``hresp``
     - out
     - 1
     - ``hclk``
     - Transfer done, ERROR response
   * - ``tck``
     - in
     - 1
     -
     - Test clock
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - Test mode select, test data in
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - Test data out, changes on the falling edge
   * - ``test_mode``
     - in
     - 1
     -
     - Static 1 in scan test
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_in``
     - in
     - 20
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 20
     -
     - Scan chain outputs, zero in the RTL until the chains are stitched

Every port is a scalar or a packed vector. The scan chain numbering is given
in the Morwell-DET Specification, section Scan.


Sample port
===========

A word is transferred on a rising edge of ``clk`` at which ``smp_valid`` and
``smp_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - I, 12-bit two's complement
   * - 23:12
     - Q, 12-bit two's complement
   * - 26:24
     - Hydrophone
   * - 31:27
     - Set sequence number

Words are assembled into sets of eight by sequence number as given in the
Morwell-DET Specification, section Sample sets. ``smp_ready`` is low while a
complete set waits for the hold buffer, while the core is in reset, and from
a BIST start until the end of the core reset that closes the BIST. It is high
at all other times, including the history clear after a reset. After ``rst_n``
rises, ``smp_ready`` is first high after the third ``clk`` edge, so the first
word is taken on the fourth. ``smp_valid`` may fall, and ``smp_data`` change,
before a transfer. Only transferred words are taken.


Report port
===========

``rpt_valid``, ``rpt_data`` and ``rpt_ready`` follow the usual valid and ready
rules. A report is transferred on a rising edge of ``clk`` at which
``rpt_valid`` and ``rpt_ready`` are both high. ``rpt_data`` comes straight
from a register and holds while ``rpt_valid`` is high and the report is not
accepted. ``rpt_valid`` is low while the core is in reset. While
``rpt_valid`` is low, ``rpt_data`` is left free and must not be read.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:58
     - Context number
   * - 57
     - New, the context was allocated
   * - 56
     - Reused, the allocation evicted a valid context
   * - 55:53
     - Pass k, 0 for the search pass
   * - 52:41
     - Scale with fraction S
   * - 40:25
     - Time stamp P[15:0]
   * - 24:0
     - Metric M[s*][33:9]


AHB-Lite slave
==============

Transfers
---------

Only 32-bit transfers are served (``hsize`` = 2 with ``haddr[1:0]`` = 0).
IDLE and BUSY transfers get an OKAY response with no wait state. A NONSEQ or
SEQ transfer sampled with ``hsel`` and ``hready`` high is passed through a
request and acknowledge handshake into ``clk``, and ``hreadyout`` stays low
until the response. A write has taken effect in the register file, or the
memory, when its OKAY response is given. Each beat of a burst is a transfer
of its own. ``hrdata`` is zero except in the data phase of a read that ends
OKAY.

The number of wait states is not fixed, and a test must not depend on it. A
register access takes the round trip of the handshake, a few ``hclk`` cycles.
A context read also waits while the context engine is busy, for at most one
context scan. A replica or ``RECIP`` access waits until the scheduler is
idle between periods, which can be as long as the passes of one period.

An ERROR response is the usual two-cycle response. In the first cycle
``hresp`` is high and ``hreadyout`` low, and in the second both are high. The
cases that answer ERROR are these:

.. list-table::
   :header-rows: 1

   * - Case
     - Seen as
   * - The core is in reset
     - From ``rst_n`` low until the released reset state reaches ``hclk``
   * - The bridge leaves its own reset
     - From ``hresetn`` low until the core's state has crossed into
       ``hclk``, at most three ``hclk`` edges after the release
   * - BIST is active
     - From the BIST start until the end of the core reset that closes the
       BIST
   * - Unmapped address
     - Any address that the register map does not list
   * - Write to a read-only register
     - Every RO entry of the register map
   * - Read of ``REPLICA_ALL``
     - The broadcast replica window is write-only
   * - Wrong size or alignment
     - ``hsize`` other than 2, or ``haddr[1:0]`` other than 0
   * - No answer from inside the core
     - A context, replica or ``RECIP`` access that is not answered within
       16,383 ``clk`` cycles. Only a core that has not been reset since
       power-up can reach it.

While ``hresetn`` is low the slave drives ``hreadyout`` high, ``hresp`` low and
``hrdata`` zero, and it accepts no transfer.

Software sees release 4.0 as release 3.0 with one difference, the value of
``ID`` (0x4D440400). Every other register, reset value, response and wait in
``clk`` cycles is the same, so the 144 MHz grade differs from the 128 MHz
grade only in the time that those cycles take.

Release 3.0 differs from release 2.0 in the value of ``ID`` and in one case
that only a core that has not been reset since power-up can see: the ERROR
for an access that no unit inside answers, where release 2.0 could hold such
a transfer until ``rst_n``.

Register map
------------

Unused bits read as zero, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 24 16 8 14 38

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D440400
     - [31:16] 0x4D44, [15:8] major release 0x04, [7:0] metal revision
       within the major release, 0x00 in release 4.0.
       Releases 1.0 to 1.3 read 0x4D440100, 0x4D440100, 0x4D440101 and
       0x4D440102, release 2.0 reads 0x4D440200 and release 3.0 reads
       0x4D440300.
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x00000000
     - [0] LOAD requested
   * - 0x0008
     - ``STATUS``
     - RO
     - 0x0000000A
     - [0] LOAD active, [1] hold-off active, [2] period active (from the
       set's write until its last pass has ended and the noise estimate and
       threshold have been updated), [3] queue empty (no report held or
       offered)
   * - 0x000C
     - ``THRESH_MULT``
     - RW
     - 0x000000A0
     - [11:0] K in units of 1/16
   * - 0x0010
     - ``NOISE_INIT``
     - RW
     - 0x00010000
     - [31:0] start value of every N[s], zero-extended
   * - 0x0014
     - ``NOISE_FLOOR``
     - RW
     - 0x00000100
     - [31:0] floor of every N[s], zero-extended
   * - 0x0018
     - ``NOISE_SHIFT``
     - RW
     - 0x00000004
     - [3:0] update shift of the estimate
   * - 0x001C
     - ``CORR_SHIFT``
     - RW
     - 0x0000000C
     - [3:0] correlation shift, taken at LOAD release
   * - 0x0020
     - ``CTX_TIME_WIN``
     - RW
     - 0x00000008
     - [15:0] match window in sets
   * - 0x0024
     - ``CTX_SCALE_WIN``
     - RW
     - 0x00000100
     - [11:0] match window in units of S
   * - 0x0028
     - ``SET_COUNT``
     - RO
     - 0x00000000
     - [31:0] sets written since reset
   * - 0x002C
     - ``DROP_COUNT``
     - RO
     - 0x00000000
     - [15:0] reports dropped, saturating
   * - 0x0030
     - ``CTX_VALID_LO``
     - RO
     - 0x00000000
     - Bit c is the valid flag of context c (0 to 31)
   * - 0x0034
     - ``CTX_VALID_HI``
     - RO
     - 0x00000000
     - Bit c is the valid flag of context c + 32
   * - 0x0040 + 4s
     - ``NOISE_EST[s]``
     - RO
     - 0x00004000
     - N[s][33:2]
   * - 0x0080 + 4s
     - ``RECIP[s]``
     - RW
     - 0x00000000
     - [15:0] reciprocal energy. A write goes to all four partitions, and a
       read comes from partition 0.
   * - 0x1000 + 32c + 4w
     - ``CTX[c]`` word w
     - RO
     - none
     - Context c, word w (see Context readback)
   * - 0x8000 + 0x1000p + 8t + 4h
     - ``REPLICA[p]``
     - RW
     - none
     - Partition p, tap t, half h (0 for bits 31:0, 1 for bits 63:32)
   * - 0xC000 + 8t + 4h
     - ``REPLICA_ALL``
     - WO
     - none
     - Tap t, half h, written to all four partitions

Here s is 0 to 7, c is 0 to 63, w is 0 to 7, p is 0 to 3, t is 0 to 511 and h
is 0 or 1. A replica write changes only the addressed half of the word. The
replica word format is given in the Morwell-DET Specification, section Number
formats. The contents of the replica and context macros are unknown after
power-up, and a passing BIST leaves them at zero. A reset does not change
them.

``THRESH_MULT``, ``NOISE_FLOOR``, ``NOISE_SHIFT``, ``CTX_TIME_WIN`` and
``CTX_SCALE_WIN`` are used as they stand at each decision, update or match.
A write that ends during a period may or may not apply to that period's
remaining passes. ``NOISE_INIT`` and ``CORR_SHIFT`` act only at LOAD release
(and the reset values at reset), so a test that needs a defined outcome
changes the other five under LOAD or while no period runs.

Context readback
----------------

Word w of a context is half h of macro k, with w = 2k + h.

.. list-table::
   :header-rows: 1

   * - w
     - Bits
     - Field
   * - 0
     - 31:0
     - first_time, time stamp of the allocation
   * - 1
     - 31:0
     - last_time, time stamp of the last match
   * - 2
     - 11:0, 27:16
     - first_scale, last_scale
   * - 3
     - 15:0, 18:16
     - hits (saturating at 65,535), last_pass
   * - 4
     - 31:0
     - peak_metric[31:0]
   * - 5
     - 1:0
     - peak_metric[33:32]
   * - 6
     - 31:0
     - last_metric[31:0]
   * - 7
     - 1:0
     - last_metric[33:32]

Bits not listed read as zero. A context whose valid flag is clear reads
zero.

Start-up
--------

After ``rst_n`` the core runs with the registers at their reset values and
the estimate at ``NOISE_INIT``. Software loads the design as follows:

1. Write ``CTRL`` with LOAD set, and read ``STATUS`` until LOAD is active.
2. Write the replica, through ``REPLICA_ALL`` or per partition, and every
   ``RECIP[s]``.
3. Write ``THRESH_MULT``, ``NOISE_INIT``, ``NOISE_FLOOR``, ``NOISE_SHIFT``,
   ``CORR_SHIFT``, ``CTX_TIME_WIN`` and ``CTX_SCALE_WIN``.
4. Write ``CTRL`` with LOAD clear. At the release the estimate restarts from
   ``NOISE_INIT`` and the correlation shift is taken from ``CORR_SHIFT``.

Detection begins when ``STATUS`` shows the hold-off ended. The same sequence
follows a BIST.


Test access port
================

The instruction register has 4 bits and captures 0b0001. Test-Logic-Reset
selects IDCODE. ``tdo`` changes on the falling edge of ``tck`` and is zero
when no register is shifted. It is never in a high-impedance state.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 30 32

   * - Instruction
     - Code
     - DR bits
     - Capture
     - Update
   * - IDCODE
     - 0x1
     - 32
     - 0x04D44001
     - none
   * - BIST_CTRL
     - 0x8
     - 1
     - 0
     - 1 requests a BIST start
   * - BIST_STATUS
     - 0x9
     - 21
     - BIST status (below)
     - none
   * - BYPASS
     - 0xF and every other code
     - 1
     - 0
     - none

.. list-table::
   :header-rows: 1

   * - BIST_STATUS bits
     - Meaning
   * - 0
     - done, the last BIST has finished
   * - 1
     - refused, the last request was refused
   * - 2
     - running
   * - 20:3
     - fail flag of macro 0 to 17

A request is refused while the core is in reset or a BIST runs. A refused
request sets refused and changes nothing else. An accepted request clears
done, refused and every fail flag. ``trst_n`` clears refused, and ``rst_n``
clears done and the fail flags.


Memory BIST
===========

The test runs as follows:

1. Select BIST_CTRL, shift in 1 and pass Update-DR.
2. Select BIST_STATUS and capture it until done or refused is set.
3. Read the fail flags. A set flag names a failing macro.
4. Load the design again as after a reset (section Start-up).

From the accepted request the controller stops the sample port, lets the
report already offered complete and offers no more, and waits until the
scheduler is idle between periods and no register access is in flight. The
test itself takes ten accesses per word, about 5,120 ``clk`` cycles for the
512-word macros. The controller then latches the result and resets the core
as given in the Morwell-DET Specification, section Clocks, resets and modes.
The reset returns every register to its reset value, clears the context valid
flags and the report queue, and discards sets that were not yet written. The
reports still queued at the start are lost.

.. list-table::
   :header-rows: 1

   * - Fail flag
     - Macro
   * - 3p
     - Partition p, history A
   * - 3p + 1
     - Partition p, history B
   * - 3p + 2
     - Partition p, replica
   * - 12 to 15
     - Context macros 0 to 3
   * - 16
     - Queue, low half
   * - 17
     - Queue, high half


Partition ports
===============

``corr_partition`` is placed four times. All four get the same
``pass_start``, ``pass_shift``, ``cxl_*`` and sample timing and raise
``met_valid`` in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, gated at the top's root gate
   * - ``rst_n``
     - in
     - 1
     - Synchronized core reset from the top
   * - ``smp_valid``
     - in
     - 1
     - One cycle, writes ``smp_a`` and ``smp_b`` at the history head
   * - ``smp_a``, ``smp_b``
     - in
     - 24
     - {Q[11:0], I[11:0]} of hydrophone A and B
   * - ``pass_start``
     - in
     - 1
     - One cycle, starts a search pass
   * - ``pass_shift``
     - in
     - 4
     - Correlation shift, static during a pass
   * - ``pass_busy``
     - out
     - 1
     - High from ``pass_start`` or ``cxl_valid`` until the pass's last metric
       beat, and during the history clear after reset
   * - ``met_valid``
     - out
     - 1
     - Metric beat valid
   * - ``met_quad``
     - out
     - 1
     - Beat 0 carries scales 0 to 3, beat 1 (the next cycle) scales 4 to 7
   * - ``met_data``
     - out
     - 128
     - Metric of scale 4 x ``met_quad`` + k at bits 32k+31:32k
   * - ``cxl_valid``
     - in
     - 1
     - One cycle, starts a cancellation pass of scale ``cxl_scale``
   * - ``cxl_scale``
     - in
     - 3
     - Selected scale s*
   * - ``cfg_valid``
     - in
     - 1
     - Configuration request, held until ``cfg_ready``
   * - ``cfg_write``
     - in
     - 1
     - Write when high, held with ``cfg_valid``
   * - ``cfg_addr``
     - in
     - 11
     - Word address, held with ``cfg_valid``
   * - ``cfg_wdata``
     - in
     - 32
     - Write data, held with ``cfg_valid``
   * - ``cfg_ready``
     - out
     - 1
     - One-cycle pulse that ends the request
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid with ``cfg_ready``
   * - ``bist_start``
     - in
     - 1
     - One cycle, starts the partition's BIST
   * - ``bist_done``
     - out
     - 1
     - High from the end of the test until the next start or reset
   * - ``bist_fail``
     - out
     - 3
     - {replica, history B, history A}, valid with ``bist_done``
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Partition scan chains

The top issues a configuration access, ``smp_valid`` or ``pass_start`` only
while ``pass_busy`` is low, and the partition may ignore them otherwise.
``met_data`` is free while ``met_valid`` is low, and ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` are free while ``cfg_valid`` is low. The
receiving side reads none of them then.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Content
   * - 0x000 to 0x3FF
     - Replica, tap ``cfg_addr[9:1]``, half ``cfg_addr[0]``. A write changes
       only that half, through the macro's bit mask.
   * - 0x400 + s
     - ``RECIP[s]`` in bits 15:0, read zero-extended
   * - Others
     - Writes are ignored and reads give zero. ``cfg_ready`` still pulses.


Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests that meet
     - Outcome
   * - AHB replica or ``RECIP`` access against a running pass
     - The access waits with ``hreadyout`` low until the scheduler is idle
       between periods. It is carried out before the next period starts,
       never between a search and its cancellations.
   * - A complete set and a pending replica or ``RECIP`` access, both ready
       between periods
     - The access is served first, and the period starts after it.
   * - New sample against a residual write on a history macro
     - They never meet. A new set is written only between passes.
   * - A new set while a period runs
     - The set waits in the hold buffer, and the next set is assembled
       meanwhile. ``smp_ready`` falls only when a second complete set waits.
   * - Two detections against one context
     - They are processed one at a time in pass order, and the second sees
       the update of the first.
   * - An allocation when every context is valid
     - The least recently matched context is reused, and the report has its
       reused bit set.
   * - A report against a full queue
     - The report is dropped and ``DROP_COUNT`` counts it. Reports already
       queued and the one offered at the port are unchanged. The context is
       still updated.
   * - AHB context read against the context engine
     - The read waits while the engine is busy and returns the context after
       the update. ``CTX_VALID_LO`` and ``CTX_VALID_HI`` do not wait and give
       the flags of the cycle in which they are read.
   * - LOAD set or cleared during a period
     - The write ends OKAY at once. The change is applied when the period
       ends, and ``STATUS`` bit 0 shows it. A LOAD that is set and cleared
       within one period may never be applied.
   * - ``CORR_SHIFT`` written while LOAD is active or not
     - The active shift changes only at the next LOAD release.
   * - ``rst_n`` alone in mid-traffic
     - The assembled and held sets and the queued reports are lost. An AHB
       transfer in its handshake ends OKAY if its acknowledge came before the
       reset, and in ERROR otherwise. A write that ends in ERROR may or may
       not have been carried out. ``smp_ready`` and ``rpt_valid`` stay low
       until the core leaves reset, on the second ``clk`` edge after
       ``rst_n`` rises. An AHB transfer whose address phase falls within
       three ``hclk`` edges after that may end OKAY or ERROR, and later ones
       end OKAY.
   * - ``hresetn`` alone in mid-traffic
     - The transfer in flight is abandoned. Whether a write in flight was
       carried out is not defined. Core traffic goes on. A transfer whose
       address phase falls within three ``hclk`` edges after the release may
       end in ERROR while the core's state crosses into ``hclk``, and later
       ones are served normally. Releases 1.0 to 1.2 served the first
       transfer at once.
   * - ``trst_n`` alone
     - The TAP enters Test-Logic-Reset. A running BIST completes, and its
       result stays readable. A request whose Update-DR came less than three
       ``clk`` edges before ``trst_n`` fell may or may not start a BIST.
   * - BIST start against traffic
     - The AHB transfer in flight at the start completes normally, a replica
       access at the next period boundary. A transfer whose address phase
       follows the start by three ``hclk`` edges or more ends in ERROR, and
       one within that window may end either way. The offered report is held
       until it is accepted, and the BIST waits for it.
   * - BIST request while the core is in reset or a BIST runs
     - The request is refused and sets refused. A request whose Update-DR
       comes within three ``tck`` edges after ``rst_n`` falls, before the
       reset state has reached ``tck``, is taken and then dropped as below.
   * - BIST request in its handshake when ``rst_n`` falls
     - The request is dropped once the reset state reaches ``tck``, and
       refused stays clear, since the TAP can't tell whether it had already
       started the BIST. The status then reads as after ``rst_n`` during
       BIST, and the BIST must be run again. Releases 1.0 to 1.2 kept such a
       request open and started a BIST after the reset.
   * - BIST request during the core reset that closes a BIST
     - The request is either refused or starts a new BIST after the reset.
   * - ``rst_n`` during BIST
     - The BIST stops, done and the fail flags clear, and the macro contents
       are unknown. The BIST must be run again.
