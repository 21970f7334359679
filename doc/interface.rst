=========================
Snowfinch-DET interface
=========================

.. sectnum::

Ports
=====

Snowfinch-DET has a sample input on the west edge, an LLR output on the east
edge (north edge in revision B), and the register ring, clocks, resets and
scan on the south edge. Every data and handshake input is captured in a flop,
and every output is driven straight from a flop. The ports are listed below.

====================  ===  =====  ==========  ==============================================
Port                  Dir  Width  Clock       Function
====================  ===  =====  ==========  ==============================================
``core_clk``          in   1                  core clock, 120 MHz (8.333 ns)
``core_rst_n``        in   1      async       core reset, active low
``ring_clk``          in   1                  ring clock, 25 MHz (40 ns), asynchronous
``ring_rst_n``        in   1      async       ring reset, active low
``smp_data``          in   24     core        two complex samples of one symbol
``smp_carrier``       in   6      core        carrier tag, taken from the ``smp_first`` word
``smp_first``         in   1      core        first symbol of a burst
``smp_last``          in   1      core        last symbol of a burst
``smp_valid``         in   1      core        a word is offered
``smp_ready``         out  1      core        the block takes the word
``llr_data``          out  12     core        {llr_bit1[5:0], llr_bit0[5:0]}
``llr_carrier``       out  6      core        carrier tag of the burst, on every word
``llr_first``         out  1      core        first symbol of a burst
``llr_last``          out  1      core        last symbol of a burst
``llr_valid``         out  1      core        a word is offered
``llr_ready``         in   1      core        the receiver takes the word
``ring_in_data``      in   16     ring        ring word in
``ring_in_first``     in   1      ring        header word of a frame
``ring_in_valid``     in   1      ring        a word is offered
``ring_in_ready``     out  1      ring        the node takes the word
``ring_out_data``     out  16     ring        ring word out
``ring_out_first``    out  1      ring        header word of a frame
``ring_out_valid``    out  1      ring        a word is offered
``ring_out_ready``    in   1      ring        the next node takes the word
``scan_in``           in   16                 scan chain inputs (stitched in the flow)
``scan_en``           in   1                  scan enable, test enable of every clock gate
``test_mode``         in   1                  reset synchroniser bypass, SRAM MEN low
``scan_out``          out  16                 scan chain outputs (tied low in RTL)
====================  ===  =====  ==========  ==============================================

In function mode ``scan_en`` and ``test_mode`` are 0. All three interfaces
use the same transfer rule: a word moves at a rising edge of its clock at
which valid and ready are both high. Once valid is high, the sender holds it
and every data and mark signal unchanged until that transfer, except in its
own reset.

Sample input
============

Word format
-----------

Each word carries the two samples of one symbol, signed 6-bit parts, sample 0
at t = nT and sample 1 at t = nT + T/2. The fields are listed below.

============  ======
Bits          Field
============  ======
5:0           I0
11:6          Q0
17:12         I1
23:18         Q1
============  ======

Bursts
------

A burst is the words from one with ``smp_first`` to the next one with
``smp_last``, 1 to 512 words. One word with both marks is a burst of one
symbol. ``smp_carrier`` is taken from the ``smp_first`` word and ignored on
the others. The burst's configuration is the core's pending set in the cycle
its ``smp_first`` word is accepted. A burst is in progress from the acceptance
of its ``smp_first`` word up to the acceptance of the word that ends it.

Words outside a burst that do not carry ``smp_first`` are accepted and
discarded without a count, whatever ``smp_last`` is. A burst in error is
closed, dropped and counted in DROPPED (a saturating 16-bit count). The
errors are listed below.

=======================================  ============================================================
Case                                     Outcome
=======================================  ============================================================
``smp_first`` while a burst is in        the old burst is dropped and counted, and a new burst starts
progress                                 on that same word, with its carrier tag and the pending set
                                         of that cycle
512th word of a burst without            the burst is dropped and counted at that word. The
``smp_last`` (and without                following words are discarded up to the next ``smp_first``,
``smp_first``)                           which starts a burst
512th word with ``smp_last``             normal end, a burst of 512 symbols
=======================================  ============================================================

A dropped burst produces no LLR word and never enters the detector.

Ready rules
-----------

The cycle in which ``smp_ready`` changes is left to the implementation
within the rules below, which the testbench checks.

1. ``smp_ready`` is low while ``core_rst_n`` is low. It rises at the third
   rising edge of ``core_clk`` after ``core_rst_n`` rises, which is the first
   edge after the reset synchroniser has released the core domain.
2. While a burst is in progress, ``smp_ready`` is high.
3. While words are discarded after a reset or after a 512th word without
   ``smp_last``, ``smp_ready`` is high.
4. ``smp_ready`` never rises while no burst is in progress and both burst
   buffer banks hold bursts whose forward pass has not ended.
5. When no burst is in progress and a burst buffer bank is free, ``smp_ready``
   is high except in the 2 cycles after the bank became free. A bank becomes
   free no later than the end of the forward pass of the burst that it holds,
   which the bound in the specification (section 2.4, forward term F_k) limits.

With ``llr_ready`` held low, the block fills all its memories and then holds
``smp_ready`` low. No accepted burst is lost by back-pressure.

LLR output
==========

Each word carries the two LLRs of one symbol, signed 6-bit values from -31 to
31, positive when the bit is more likely 0. ``llr_data`` bits 5:0 hold the LLR
of bit 0 and bits 11:6 the LLR of bit 1 (Gray map of the specification,
section 4.1). ``llr_first`` marks word 0 of a burst, ``llr_last`` word N - 1
(both on a burst of one symbol), and ``llr_carrier`` carries the burst's tag
on every word.

Bursts leave in the order in which their ``smp_first`` words were accepted,
one burst after another, each with exactly as many words as it had symbols.
While ``llr_ready`` is high, the words of one burst are offered in
consecutive cycles. ``llr_ready`` is captured in flops behind a two-entry skid
buffer, so a word is never lost or repeated however ``llr_ready`` toggles. The
latest cycle of each ``llr_first`` word is given by the recurrence of the
specification, section 2.4, and the LLR values by the model, bit for bit. An
error count of the hard decisions covers symbols 2^(k+2) to N - 2 of a burst,
for the reasons given in the specification, section 4.10.

Register ring
=============

Frames
------

A frame is two words. Word 0, the header, is marked by ``ring_in_first`` (and
``ring_out_first`` on the output). The header holds the node in bits 15:12,
the operation in bits 11:10, zero in bits 9:8 and the register address in bits
7:0. Word 1 holds the data. The operations are listed below.

====  ==================================================
Op    Meaning
====  ==================================================
0     read request (data word ignored)
1     write
2     read response
3     read response "not available" (data 0)
====  ==================================================

The block is node 3. It handles frames as given below. Frames leave in the
order in which they arrived, a response in the place of its request.

============================  ==============================================================
Frame                         Outcome
============================  ==============================================================
other node, any op            forwarded unchanged
node 3, op 0                  replaced by a response with node 3, op 2 or 3, the same
                              address, then the data
node 3, op 1                  consumed: the register is written, nothing is forwarded
node 3, op 2 or 3             removed, since it has gone round the ring
header cut short by a         for node 3: dropped, no write and no response. For another
new header                    node: the header is forwarded as received
words with                    discarded (a frame is exactly two words)
``ring_in_first`` = 0 after
word 1 of a frame
============================  ==============================================================

A read returns the value that the register held in one cycle between the
acceptance of the request header and the output of the response data word.

Handshakes
----------

``ring_in_ready`` comes from a flop. It is low while ``ring_rst_n`` is low
and up to the second rising edge of ``ring_clk`` after the release (section 6).
From the third edge on it is high at every rising edge at which
``ring_out_ready`` was high at the two rising edges before it, except that it
can be low for one cycle for each read request for this node, between the
acceptance of its data word and the later of the fourth cycle after it and the
output of the response's data word. ``ring_out_ready`` goes only to flops
through a two-entry skid buffer. With ``ring_out_ready`` high, each word leaves
at most 8 ``ring_clk`` cycles after it was accepted, and the words of a read
response at most 8 cycles after the request's data word.

Registers
---------

The registers are listed below. Addresses are 8 bits, values 16 bits.

=================  =============  ======  =================================================  ==========
Address            Name           Access  Contents                                           Reset
=================  =============  ======  =================================================  ==========
0x00               IDENT          RO      16'h5D01                                           5D01
0x01               CONTROL        WO      bit 0 COMMIT (write 1 to commit), reads 0          0000
0x02               STATUS         RO      bit 0 COMMIT_BUSY, bit 1 COMMIT_PENDING,           0000
                                          bit 2 CORE_VALID
0x03               DETECTOR       RW      bits 1:0 ref_shift, bits 6:4 llr_shift             0022
0x04               DROPPED        RO      dropped bursts, saturating at FFFF                 0000
0x05               BURSTS         RO      bursts whose llr_last word has been accepted,      0000
                                          wrapping
0x20 + 8i + t      TAP_i_t        RW      bits 7:0 tap c_i[t], i = 0..2, t = 0..7,           below
                                          sign-extended to 16 bits on read
other                                     reads 0 (op 2), writes ignored
=================  =============  ======  =================================================  ==========

The default taps are listed below, as read (hexadecimal), for t = 0 to 7.

=====  ===================================================
Tap    Default, t = 0 .. 7
=====  ===================================================
c_0    0000 0002 003A 007F 003A 0002 0000 0000
c_1    0000 000E 003A 0012 0000 0000 0000 0000
c_2    0000 0012 003A 000E 0000 0000 0000 0000
=====  ===================================================

The access rules are the following.

- Writes to DETECTOR and TAP go to the ring-side staging set, which
  ``ring_rst_n`` returns to the defaults. Bits outside the fields are ignored,
  and a DETECTOR read returns 0 there.
- Reads of DETECTOR, TAP, DROPPED and BURSTS return the ring-side copy of the
  core's status snapshot (the core's pending set and counters), not the
  staging set. While CORE_VALID is 0 they answer op 3 with data 0.
- Reads of IDENT, CONTROL, STATUS and unmapped addresses always answer op 2.
- Writes to read-only or unmapped addresses are consumed and ignored. A
  write of CONTROL with bit 0 at 0 does nothing.
- The snapshot returned by a read was loaded by the core at most 16
  ``ring_clk`` cycles before the read's header is accepted, while neither
  domain is in reset and ``core_clk`` runs.

Configuration commit
====================

New taps and shifts are written to the staging set and then committed by a
write of 1 to CONTROL bit 0. The commit copies the staging set to a shadow and
sends it to the core, where it becomes the pending set. COMMIT_BUSY is 1 from
the commit until the handshake is idle again. The node lowers the request once
it sees the acknowledge, and the core lowers the acknowledge once it sees the
request fall. Each burst takes the pending set of the cycle in which its
``smp_first`` word is accepted, and keeps it through every pass.

The rules that a testbench can check are the following.

1. A burst whose ``smp_first`` word is accepted before the header of the
   CONTROL write enters the node takes the old set.
2. A burst whose ``smp_first`` word is accepted after a STATUS read has
   returned COMMIT_BUSY = 0 and COMMIT_PENDING = 0, with that read's header
   accepted after the CONTROL write, takes the new set or a later one.
3. The sets taken by successive bursts never go back to an older commit.
4. A read of DETECTOR or TAP whose header is accepted at least 16
   ``ring_clk`` cycles after the condition of rule 2 returns the committed
   values, unless a core reset has occurred since.

Resets
======

Each reset clears its own domain only and lasts at least 200 ns, and at least
5 ``ring_clk`` periods and 24 ``core_clk`` periods. Each is released through a
two-flop synchroniser of its own clock, so no flop of the domain leaves its
reset state before the third rising edge of that clock after the release. A release within the recovery time of the synchroniser's first
flop may count from the next edge instead. In either mode, either clock can be
held low for any time. The other domain runs on, and a crossing waits for the
held side. The effect of each reset at the ports, and what the first access
after it gets, is given below.

==============  ====================================================  ====================================================
Reset           In mid-transfer                                       First access after the release
==============  ====================================================  ====================================================
``core_rst_n``  ``smp_ready`` and ``llr_valid`` fall at once. A       ``smp_ready`` follows rule 1 of section 2.3. The
                burst in progress at the input is lost, not           first accepted word starts a burst if it carries
                counted, and every burst inside the block is          ``smp_first`` and is discarded otherwise, and so
                lost, including the one on the LLR port, which        are the following words up to the next
                ends without ``llr_last``. DROPPED and BURSTS         ``smp_first``. The first LLR word offered is the
                return to 0 and the pending set to the defaults.      ``llr_first`` word of the first burst accepted
                The ring keeps working. Its reads of DETECTOR,        after the release, decoded with the defaults
                TAP, DROPPED and BURSTS answer op 3 from when it      unless a commit has arrived since. Ring reads
                sees the reset until the first status copy after      answer op 2 again once CORE_VALID is 1
                the release
``ring_rst_n``  ``ring_in_ready`` and ``ring_out_valid`` fall at      ``ring_in_ready`` stays low up to the second
                once. Words held in the node are lost, so a frame     rising edge of ``ring_clk`` after the release and
                in transit can leave cut short. The staging set       rises at the third, if ``ring_out_ready`` was high
                returns to the defaults, and COMMIT_BUSY,             at the two edges before it. The first accepted
                COMMIT_PENDING and CORE_VALID clear. Detection,       word starts a frame if it carries
                the sample port and the LLR port run on               ``ring_in_first`` and is discarded otherwise, and
                unchanged                                             so are the following words up to the next
                                                                      ``ring_in_first``. A frame offered during the
                                                                      reset and held by the handshake arrives whole at
                                                                      ``ring_out``. STATUS reads 0 until the first
                                                                      status copy sets CORE_VALID, and reads of
                                                                      DETECTOR, TAP, DROPPED and BURSTS answer op 3
                                                                      until then
both            every effect of both rows                             the block behaves as after power-up
==============  ====================================================  ====================================================

A reset during a commit never leaves the core with a mixture of two sets. A
ring reset during a commit leaves the core on the old or the new set. A core
reset during a commit leaves it on the defaults, or on the new set if the
request was still raised when the core reset ended. In both cases the
readback of DETECTOR and TAP shows the set in use, and the handshake is idle
again within 16 ``ring_clk`` cycles of the release.

Outcomes where requests meet
============================

The cases in which two requests meet on one resource are listed below with
their outcome. Where the outcome is marked free, either order may occur and
the testbench must accept both.

=======================================================  ==================================================================
Case                                                     Outcome
=======================================================  ==================================================================
commit while four bursts are in flight                   the bursts in flight keep their sets. The new set applies to the
                                                         next burst whose ``smp_first`` word is accepted after the core
                                                         has taken it (rules of section 5)
``smp_first`` accepted in the cycle in which the core    free: the burst takes the old or the new set, whole
takes a commit
ring read of DETECTOR or TAP while a commit crosses      returns the snapshot of the core's pending set, old or new, whole,
                                                         never a mixture
ring read while a status copy is in progress             free: the old or the new snapshot, whole
second commit while the first crosses                    COMMIT_PENDING is set. When the handshake is idle the staging set
                                                         of that moment is copied and sent, and COMMIT_PENDING clears.
                                                         Further commits meanwhile change nothing more, so one crossing
                                                         carries every write made before it starts
write to DETECTOR or TAP while a commit crosses          goes to the staging set only. It reaches the core with the next
                                                         crossing, which is the pending one if COMMIT_PENDING is set
write followed by COMMIT in the next frame               the commit carries the write, because frames are handled in order
``smp_first`` while a burst is in progress               the old burst is dropped and counted, and the new burst starts on
                                                         that word
512th word without ``smp_last``                          the burst is dropped and counted, then words are discarded up to
                                                         the next ``smp_first``
core reset in mid-burst                                  the burst is lost without a count, and the following words are
                                                         discarded up to the next ``smp_first``
core reset during a drain                                the burst on the LLR port ends without ``llr_last``, and the next
                                                         LLR word is an ``llr_first``
ring reset in mid-frame                                  the frame is lost, and after the release words are discarded up to
                                                         the next ``ring_in_first``
core reset or ring reset during a commit                 as given in section 6
response frame (op 2 or 3) with node 3                   removed
=======================================================  ==================================================================

Test mode
=========

With ``test_mode`` at 1 and ``scan_en`` at 0, as in the capture cycles of a
scan test, the logic runs as in function mode except in the two ways below.

- Each reset synchroniser passes its port reset straight through, so a reset
  takes effect and ends with its port, without a clock edge. ``smp_ready``
  and ``ring_in_ready`` rise at the first rising edge of their clock after
  the release. The effects of section 6 are unchanged, also for a reset given
  while its clock is held low.
- No SRAM is read or written, because MEN is held low. Every memory keeps its
  contents, and a read returns stale data.

``test_mode`` must not change between the release of a reset and the third
rising edge of its clock after it.

The memories have no reset, so a core reset leaves their contents too. The
pairs are taken in turn, pair 0 by the first burst after a core reset
(specification, section 2.2). A forward pass whose MF buffer and metric set
writes all fall in test mode leaves its pair as it was. If its backward pass
then runs in function mode, the burst is decoded from what the pair held.
When that is a whole burst of the same length and configuration, the LLR
words are those of that burst, with the carrier tag of the new one. The
cycles of these writes and reads, counted from the start of each pass, are
given in the specification, section 4.6, and a forward pass starts at most 2
cycles after the ``smp_last`` word of its burst is accepted.
