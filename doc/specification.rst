CERREDO-DPRX specification
==========================

CERREDO-DPRX is the four-lane DisplayPort compliance receiver of the video
analyzer. It takes the PHY's sampled words on every lane, finds symbol and
frame alignment, lines the lanes up, decodes the Reed-Solomon codewords,
regenerates the expected stream, compares every received bit against it, and
counts and maps every error. The analyzer carries one instance per input.

The block accepts one PHY word per lane in every link cycle and never stalls:
80 Gb/s at UHBR20 (four lanes of 20 bits at 1.0 GHz) and 32.4 Gb/s at HBR3
(four lanes of 10 bits at 810 MHz). It is hardened as one flat level named
``cerredo_dprx``.

Figures marked *own* in the tables below are this specification's choices.
The DisplayPort standard is not at hand, so those figures define the framing
that the block and its test pattern generator share, and they are not claimed
to be the standard's.

Rates and symbols
-----------------

The link runs at one of two rates at a time.

.. list-table::
   :header-rows: 1

   * - Figure
     - UHBR (128b/132b)
     - HBR (8b/10b)
   * - Word clock
     - clk_uhbr, 1000 MHz
     - clk_hbr, 810 MHz
   * - Bits per lane per word
     - 20 (``phy_rx_data[20n+19:20n]``)
     - 10 (``phy_rx_data[20n+9:20n]``)
   * - Symbols per lane per word
     - 2
     - 1
   * - Codeword length N (own)
     - 198
     - 254
   * - Data symbols per codeword
     - 194
     - 250
   * - Frame length
     - 396 symbols, 198 words
     - 508 symbols, 508 words
   * - Frame period
     - 198 ns
     - 627.1 ns

Bit 20n of ``phy_rx_data`` is the earliest bit of lane n's word. After
alignment a lane word is cut into 10-bit symbols, symbol 0 in bits 9 to 0 and
symbol 1 in bits 19 to 10. Bit 0 of a symbol is its first bit on the wire, so
an 8b/10b code group abcdei fghj has a in bit 0 and j in bit 9.

Frame
-----

Each lane carries a sequence of frames. A frame holds two Reed-Solomon
codewords interleaved symbol by symbol. Frame symbol s (s = 0 to 2N-1)
belongs to interleave s mod 2 at codeword position s div 2. Every lane carries
the same expected stream, and frames start in the same word on every lane at
the transmitter.

.. list-table:: Frame layout (own)
   :header-rows: 1

   * - Symbols
     - Positions
     - Contents
   * - 0 to 3
     - 0, 1
     - alignment sequence
   * - 4, 5
     - 2
     - frame control, two copies
   * - 32 to 35
     - 16, 17
     - stuffing slot: stuffing symbols when the frame control says so,
       otherwise payload
   * - 2N-8 to 2N-1
     - N-4 to N-1
     - Reed-Solomon parity, raw 10-bit symbols
   * - all others
     - 
     - payload

At UHBR the frame is also a sequence of 30 blocks of 132 bits. Block b starts
at frame bit 132b with a 4-bit sync header, so the headers of blocks 1 to 29
fall at fixed frame bits. The header of block 0 lies in the alignment
sequence. Headers never straddle a word: over 33 words they start at word
bits 0, 12, 4, 16 and 8.

.. list-table:: Control symbols (own)
   :header-rows: 1

   * - Symbol
     - UHBR (raw value, bit 0 first)
     - HBR
   * - alignment sequence
     - 10'h3CC, 10'h0F3, 10'h0F3, 10'h3CC
     - K28.5, K28.5, then two payload-free symbols K28.1, K28.1
   * - frame control, no stuffing
     - 10'h155
     - K28.0
   * - frame control, stuffing
     - 10'h2AA
     - K28.3
   * - stuffing symbol
     - 10'h1F0
     - K23.7
   * - block sync header
     - 4'hC (wire order 0, 0, 1, 1)
     - none

At HBR the alignment sequence occupies symbols 0 to 3 as K28.5, K28.5, K28.1,
K28.1. At UHBR symbol 0 (10'h3CC) carries the sync header of block 0 in its
low four bits.

The stuffing flag of a frame is decided by a vote over the frame control
symbols of every active lane: each copy that equals the stuffing code is a vote
for stuffing, each copy that equals the no-stuffing code a vote against, and
any other value does not vote. At HBR a copy votes in either disparity form.
The frame has stuffing when the votes for exceed the votes against. The two
codes differ in at least three bits (HBR, K28.0 against K28.3 in either
disparity) and ten bits (UHBR), so a single bit error can remove a vote but
never reverse one. Every other symbol is classed by its position alone. A
control code received in a payload position is therefore a symbol error and
moves nothing.

Payload
~~~~~~~

The payload is a bit stream that restarts at the first payload bit of every
frame. At UHBR every frame bit outside the alignment sequence, the frame
control, a used stuffing slot, the block headers and the parity carries one
payload bit. At HBR every data symbol carries one payload byte, formed from
eight consecutive payload bits, the first in bit A, and sent as the 8b/10b code
group of that byte.

.. list-table:: Payload per frame
   :header-rows: 1

   * - Rate
     - No stuffing
     - Stuffing
   * - UHBR
     - 3704 bits
     - 3664 bits
   * - HBR
     - 494 bytes
     - 490 bytes

The payload source is one of:

* the pattern table: payload bit k is bit (k mod 128) of table entry
  (k div 128) mod L, with L (1 to 256) the table length;
* PRBS7, x^7 + x^6 + 1;
* PRBS31, x^31 + x^28 + 1.

The PRBS generators are Fibonacci registers loaded with all ones at the first
payload bit of a frame. Each payload bit is the feedback bit (the XOR of the
two tapped stages), which is then shifted in. A tap at stage k holds the bit
shifted in k steps earlier, so PRBS7 gives b(n) = b(n-7) XOR b(n-6).

When scrambling is enabled, payload bits are XORed with a keystream before
encoding. At UHBR the keystream register follows x^23 + x^21 + x^16 + x^8 +
x^5 + x^2 + 1, at HBR x^16 + x^5 + x^4 + x^3 + 1. Each is a Fibonacci register
loaded with all ones at the first payload bit of a frame, and each keystream
bit is its feedback bit, shifted in. The keystream advances only on payload
bits.

At HBR the running disparity of the 8b/10b encoder is negative before symbol
0 of every frame. Alignment, frame control, stuffing and data symbols move it,
and parity symbols leave it unchanged.

Reed-Solomon code
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - field
     - GF(2^10), p(x) = x^10 + x^3 + 1, alpha = x (10'h002)
   * - symbol value
     - bit i of a symbol is the coefficient of alpha^i
   * - generator
     - g(x) = (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3)
   * - codeword polynomial
     - position p is the coefficient of x^(N-1-p)
   * - parity
     - the remainder of x^4 m(x) by g(x), coefficient of x^3 at position N-4
   * - error locator of position p
     - X = alpha^(N-1-p)

The code covers raw symbols, alignment and control symbols included. At HBR
the parity symbols are sent raw, not 8b/10b coded.

Lanes and alignment
-------------------

One, two or four lanes are active (lanes 0, 0 and 1, or 0 to 3). Inactive
lanes have their clocks gated off and are not compared.

Each lane front end registers its PHY word and searches for the alignment
sequence at every bit offset (0 to 19 at UHBR, 0 to 9 at HBR) in a window of
40 bits (two words at UHBR, three at HBR). At UHBR the search pattern is the whole first word of the frame
(10'h3CC, 10'h0F3). At HBR it is K28.5 of negative disparity followed by K28.5
of positive disparity. A lane becomes aligned when the pattern has been found
at the same offset twice, one frame period apart. From then on the lane marks
the first word of each frame. It loses alignment after four frames in a row
without the pattern at the expected word, and then searches again. A payload
that holds the pattern at a fixed frame position gives a second position that
recurs in every frame and is never missed, so the pattern alone does not
prove a frame timing. A lane leaves such a position after four misaligned
frames in a row, frames that compare badly or that carry no frame control code
on that lane (see Lock and sync). Lanes aligned on positions that cannot be
deskewed leave them through the search timeout (see Deskew).

Deskew
------

Each lane writes its aligned words into a FIFO of ``DESKEW_DEPTH`` words in
flops. ``DESKEW_DEPTH`` is 8. The plan allowed 8 to 24 and left the choice to
the first synthesis, which gave 51,006 cells at a depth of 8, 52,935 at 16 and
54,955 at 24, so 8 comes nearest the 50,000 estimate.

While not deskewed, a lane whose FIFO output holds the first word of a frame
waits until every active lane shows a first word at its output, and then all
lanes read together. A lane that would wait longer than ``DESKEW_DEPTH`` words
drops its wait and looks for the next frame. Once deskewed, the first words of
all active lanes must leave the FIFOs together in every frame. A mismatch, or
an active lane losing alignment, ends the deskewed state.

The latest lane's word passes the deskew stage in one cycle. The tolerated
lane-to-lane skew is ``DESKEW_DEPTH`` words of time between the frame starts
of the earliest and the latest lane, bit offsets included: 8 ns at UHBR and
9.88 ns at HBR.

While every active lane is aligned and the lanes are not deskewed, the deskew
counts the frame starts of lane 0. The search restart is asserted 22, 38, 54
or 70 cycles after the fourth of them, and every active lane then drops its
alignment at once and searches again from the next word, as after a restart.
The first restart after a datapath reset takes 22 cycles, and each later one
takes the next value of the list, after 70 the first again. A link whose skew
is within the tolerance deskews in the first frame in which every active lane
marks its frame start, so at most two frame starts of lane 0 are counted and
the timeout is never reached.

The delay exceeds the tolerated skew, so every lane has passed the pattern
position of lane 0 when the search starts. It changes at every restart because
a search that starts between the lanes' arrival times of another pattern
position splits the lanes again, and the same delay would repeat that split.

Lock and sync
-------------

The block is locked while RUN is set, every active lane is aligned, the lanes
are deskewed, and the regenerator runs in step with the deskewed frames. The
regenerator takes its frame timing from the first deskewed frame and locks at
the start of the next one, so the first deskewed frame is not compared.
``status_lock`` shows the state.

While locked, each frame is compared word by word. A word is bad when more
than half of its compared bits are wrong. After 16 bad words in a row the block
is out of sync for the rest of that frame: those words are counted as
out-of-sync words, not compared, and the codewords of that frame get no
verdict. The sixteen bad words that mark the loss were compared and counted.
Sync returns at the next frame start, where the payload source restarts.

A run whose sixteenth bad word is the last word of a frame loses no word to
sync, and the frame keeps its verdicts.

A word is bad for a lane when more than half of that lane's compared bits are
wrong (more than 10 at UHBR, more than 5 at HBR). A locked frame is a
misaligned frame of an active lane when at least 32 of its words are bad for
that lane, or when neither of that lane's two frame control copies holds a
frame control code (either code, at HBR in either disparity). The bad words
are counted over every word of the frame, compared or lost to sync, so a
false timing that loses sync early in every frame is still judged on the rest
of it. Each lane's count runs from word 0 to the last word of each frame and
restarts with every new lock. At the start of the frame that follows the fourth misaligned
frame of a lane in a row, that lane is told to drop its alignment. It does so
at its next expected pattern word, which is in the frame after, and then
searches again from the word after that one. That frame is still compared, and
the lock then ends as on a lost alignment. Lanes whose frames are not
misaligned keep their alignment, whatever the verdicts of their codewords and
whether their frames lose sync.

The frame control copies tell a false frame timing from the transmitter's. At
a false timing the copies of a lane are other symbols of the transmitted
frame, mostly payload, and hold a frame control code only where the stream
carries one there. At the transmitter's timing a frame loses the code of a
lane only when both of that lane's copies are hit by errors. A table that repeats within the frame can compare mostly right at a
false timing, so its frames are misaligned through the frame control copies
alone. Each false position costs about eight frames (two patterns found, the
first deskewed frame, and frames 0 to 4 of the lock), and the lane visits the
positions in turn. A table that carries the pattern at every UHBR block start
therefore takes up to about 240 frames to reach the transmitter's timing. The
counts keep what the false locks compared, so they are cleared once the lock
is seen to stay.

Two kinds of link are not held on the transmitter's timing:

- A stream that, at another timing shifted by a whole number of words, shows
  the pattern, a frame control code in a copy of every lane and fewer than 32
  bad words in a frame on every lane (a table that carries the alignment word
  and a frame control code two words after it, and repeats within the frame)
  has a second timing whose frames are not misaligned. The block can stay on
  that timing, where it counts the differences as errors and maps each
  position at the shifted place.
- A lane whose two frame control copies are both hit in four frames in a row,
  or that has 32 bad words in each of four frames in a row, drops its
  alignment on the transmitter's timing, even where most of those words are
  lost to sync (a burst of 40 bad words on one lane alone). The lock then
  ends for every lane and the block searches again.

Comparison and counts
---------------------

A compared word checks every bit of every active lane against the expected
stream. Each count below runs only on compared words.

.. list-table::
   :header-rows: 1

   * - Count
     - Scope
     - Increment
   * - bit errors
     - per lane
     - received bits that differ from the expected bits
   * - symbol errors
     - per lane
     - 10-bit symbols with at least one wrong bit
   * - code errors
     - per lane
     - HBR only: received alignment, control, stuffing or data symbols that
       are not valid code groups or break the running disparity
   * - payload errors
     - per lane
     - payload compared after descrambling and decoding: wrong bits at UHBR,
       wrong bytes at HBR
   * - corrected codewords
     - block
     - decoder corrected the codeword, exactly at its actual errors
   * - miscorrected codewords
     - block
     - decoder did not give up, but its result differs from the actual errors
   * - uncorrectable codewords
     - block
     - decoder gave up
   * - out-of-sync words
     - block
     - words lost to sync as above
   * - checked words
     - block
     - compared words
   * - triggers
     - block
     - cycles in which err_trigger is asserted

The receive side decodes HBR symbols with an 8b/10b decoder that keeps its own
running disparity (negative at each frame start, parity symbols skipped), and
descrambles payload at both rates with the keystream above. After every symbol
but parity the receive disparity follows the sub-block rule on the received
bits, whether the group is valid or not, and a code error is a group that is
not in the column of the current disparity. At HBR a data symbol counts one
payload error when it holds a control code, an invalid group or another byte.
A disparity error alone is not a payload error.

The run of bad words restarts at every frame start.

The expected frame control of a frame follows the received vote, because the
stuffing flag is the transmitter's choice. The comparator therefore takes the
vote itself at the frame control words, by the rule above, and the
regenerator sends parity that matches the frame control it assumed, adjusted
by a fixed correction of the last data symbol when the vote differs.

Every 32-bit count saturates at its largest value. Checked words has 48 bits.

Reed-Solomon decoder
--------------------

Each lane has one decoder for both of its interleaves. It takes the raw
symbols at the deskew output, so all lanes share one time base.

For codeword c of a frame, the syndromes S0 to S3 (S_i = r(alpha^i)) are
formed as its symbols arrive. During frame c+1 a serial solver finds the
error locator. During frame c+2 a Chien search tests each position as that
position of the stream passes and forms the error value of each root found.
At the end of frame c+2 the decoder gives its verdict and the located
positions and values.

.. list-table:: Decoder result
   :header-rows: 1

   * - Syndromes
     - Locator
     - Verdict
   * - all zero
     - none
     - no error
   * - S1^2 + S0 S2 not zero
     - 1 + L1 x + L2 x^2, L1 = (S0 S3 + S1 S2)/det, L2 = (S1 S3 + S2^2)/det
     - corrected if L1 is not zero and exactly two positions in range are
       roots, else gave up
   * - det zero, S0 and S1 not zero, S1 S2 = S0 S3
     - 1 + L1 x, L1 = S1/S0
     - corrected if exactly one position in range is a root, else gave up
   * - any other
     - none
     - gave up

A position p is a root when the locator is zero at X^-1, X = alpha^(N-1-p).
Its value is Y = (X S0 + S1 + S0 L1) / L1. The decoder's latency D is
therefore two frames from the end of a codeword to its verdict.

The comparator records for every codeword its actual errors: the number of
wrong symbols and the positions and values (received XOR expected) of the
first two. At the verdict, a codeword is:

* corrected, if the decoder corrected it and its positions and values equal
  the recorded ones, with no more than two actual errors;
* uncorrectable, if the decoder gave up;
* miscorrected, otherwise, when either the decoder corrected it or reported
  no error while actual errors exist;
* not counted, with no error on either side.

Error maps
----------

Each lane and interleave has a map of 256 positions, each holding two 16-bit
counts: actual symbol errors and decoder corrections. Both saturate at
16'hFFFF.

.. list-table:: Map word (128 words of 64 bits per map)
   :header-rows: 1

   * - Bits
     - Contents
   * - 15:0
     - actual errors of position w
   * - 31:16
     - corrections of position w
   * - 47:32
     - actual errors of position w + 128
   * - 63:48
     - corrections of position w + 128

Word w holds positions w and w + 128. At UHBR a word recurs no sooner than 70
updates later (198 - 128), and the read-modify-write takes three stages
(read, add, write), so no bypass is needed.

While the block is locked and MAP_EN is set, from the first frame start at
which both hold, every compared symbol updates its position: the actual count by one when the symbol is wrong. The corrections
found for codeword c are held until its verdict and, when the decoder
reports it corrected (a miscorrection included), added at their positions
during frame c+3, in the same update as
that frame's actual error. A correction whose position is not compared in
frame c+3 is dropped. Pending corrections are dropped when the lock is lost.

Trigger
-------

err_trigger is asserted for one cycle for each compared word in which an
enabled source fires:

* mask bit 0: any wrong bit in any active lane;
* mask bit 1: a codeword whose actual symbol errors reach three in this word;
* mask bit 2: a miscorrected verdict on an active lane, taken with this word.

Verdicts are taken with word 0 of frame c+3, so mask bit 2 fires only in that
word. Sources that fire together in one word give one cycle of err_trigger.
err_trigger is registered and rises after the fifth clk_link edge counted from
the edge that captures the last-arriving lane's word in its input register,
for every source.

Verdicts at the end of a lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder result is taken in the cycle in which word 0 of frame c+3 leaves
the deskew stage, while the block is locked. The verdict count is registered
beside that word at the compare stage, and the counters and err_trigger take
it at the same edge. MISCORRECTED therefore needs only the lock as word 0
leaves deskew, while mask bit 2 also needs word 0 to be compared. The source
follows the verdict, not the count, and the two differ where a lock ends
within two words of word 0:

.. list-table::
   :header-rows: 1

   * - End of the lock
     - First word not compared
     - MISCORRECTED
     - err_trigger
   * - datapath hold with RUN set (a RATE write, a CONTROL write that
       changes LANES, PATTERN or SCRAMBLE, or an APB reset), asserted in the
       cycle in which word 0 leaves deskew or in one of the two cycles after
     - word 0 or one of the two words before it
     - counts
     - no
   * - the same hold asserted one cycle earlier or before
     - third word before word 0, or earlier
     - no
     - no
   * - CONTROL write that clears RUN
     - word 0
     - counts
     - no
   * - CONTROL write that clears RUN, one word earlier
     - word before word 0, or earlier
     - no, the count register is cleared with RUN
     - no
   * - lock lost through the deskew (a lane that loses its alignment after
       four missed patterns or after four misaligned frames of its own)
     - word 1 at UHBR and word 2 at HBR for the latest lane, and one word
       earlier for each word by which the lane leads the latest lane (where
       several lanes lose it, the earliest of them)
     - counts when word 0 is compared
     - rises when word 0 is compared

A lock that ends after word 0 has compared it, so count and trigger agree
there. A link reset clears the counts in any case. CLEAR_COUNTERS and a
saturated count move MISCORRECTED but not err_trigger (see the interface
document).

Pipeline
--------

.. list-table:: Stages, counted in clk_link edges from the input register
   :header-rows: 1

   * - Edge
     - Stage
     - Register contents
   * - 0
     - input
     - PHY word of each lane
   * - 1
     - alignment
     - aligned word, frame start mark
   * - 2
     - deskew
     - deskewed word of each lane (latest lane without waiting)
   * - 3
     - expected select
     - received words beside the expected word, class of each bit
   * - 4
     - compare
     - wrong bits, wrong symbols, per-codeword actual error counts
   * - 5
     - output
     - err_trigger, after mask and reduction

Two further edges remain within the limit of eight. The regenerator works
ahead of stage 3 on its own frame counter, so its table read, PRBS and
scrambler steps, 8b/10b encoding and parity encoding are all complete when a
word reaches stage 3.

The pattern pointer is the one loop that must close in one cycle. It holds the
payload bit count of the next word, which follows from the word's position in
the frame and the frame's stuffing flag, adds it, wraps at the pattern length,
and selects the next table address. The regenerator keeps a window of three
128-bit table entries and fetches one entry ahead, so one table read per cycle
suffices.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
   * - clk_uhbr
     - port, PHY LC-PLL word clock
     - 1.000 ns
   * - clk_hbr
     - port, PHY ring-PLL word clock, asynchronous to clk_uhbr
     - 1.2345 ns
   * - clk_link
     - test mux output, carrying one word clock or scan_clk
     - 1.000 ns (uhbr), 1.2345 ns (hbr), 10 ns (shift)
   * - pclk
     - port, APB clock, asynchronous to all others
     - 10 ns
   * - scan_clk
     - port, shift clock
     - 10 ns

A stopped word clock must rest low.

Rate mux
~~~~~~~~

The rate mux has one gated leg per word clock. Each leg is an integrated clock
gate whose enable flop is clocked by that leg's own word clock. The enable
flop sets when the rate select, synchronized in two flops of the leg's
domain, names the leg and the other leg's enable, synchronized the same way,
is clear. It clears when the select names the other leg. The two gated clocks
are combined by an OR gate, then pass the test mux, whose output is the root
of clk_link. In a rate switch one leg always closes before the other opens,
so clk_link carries no short pulse.

Each leg has its own reset synchronizer on its own word clock. link_rst_n
clears both enable flops at once through those synchronizers, without a clock,
so a stopped word clock cannot hold its leg open. When link_rst_n is released,
the leg named by the rate select opens once its clock runs, whether or not the
other clock runs.

The datapath takes its rate from the UHBR leg's enable, sampled on clk_link,
so it changes on the first edge of the new clock.

Clock gates
~~~~~~~~~~~

Lanes 1 to 3 each have a clock gate, open while the lane is active. Lane 0
is active in every configuration and runs on the free tree. The eight map
engines share one gate, open while MAP_EN is set or a map access is pending.
Every gate enable is a flop output. While the reset of a gate's branch is
asserted the gate is held open, so every flop behind it sees its synchronous
reset.

Resets
------

link_rst_n asserts asynchronously and resets the link domain. presetn resets
the APB domain. Each has its own synchronizer. Every other flop uses a
synchronous reset from a synchronizer, or none. In test_mode the synchronizer
outputs follow their reset ports.

Release order of the link reset:

1. link_rst_n rises.
2. The leg reset synchronizer of the selected word clock releases after two
   edges of that clock, and the leg opens.
3. The link reset synchronizer releases after two clk_link edges, so every
   link flop is clocked while its reset is asserted.
4. The datapath reset is held for four more clk_link edges.

A link reset alone clears every link-domain register when its release
reaches clk_link (clk_link stops while link_rst_n is low): configuration (to its
reset values), counters, snapshots, alignment, deskew and lock. It does not
clear the maps or the pattern table, whose contents are unknown
after power-up. Map updates still in flight when clk_link stops are dropped.
It does not touch the APB domain. APB accesses that need the
link domain complete with pslverr while it is held (see the interface
document).

A link reset asserted while clk_link runs may lose the map word and the table
entry being written. Both are kept when MAP_EN is clear and no table write is
in progress as link_rst_n falls, or when clk_link has already stopped.

An APB reset alone clears the APB domain: the APB slave, the rate select (to
UHBR) and the rate switch sequencer. While presetn is asserted, and until the
active rate equals the rate select afterwards, the link datapath is held in
reset exactly as during a rate switch. Link configuration, counters, maps and
the table are kept.

While link_rst_n is low, clk_link is stopped, so err_trigger and the status
outputs keep the values they had when the clock stopped. They clear at the
first clk_link edge after the leg opens again.

PHY data is ignored until the link reset has ended and alignment is found
again.

Rate switch
~~~~~~~~~~~

A write of RATE that changes the select runs a fixed sequence in the APB
domain:

1. Hold the link datapath in reset (front ends, deskew, decoders, regenerator,
   comparator, lock), and wait for the link domain to acknowledge, at most 16
   pclk cycles.
2. Change the rate select. The old leg closes and the new leg opens.
3. Wait until the new leg's enable is seen in the APB domain.
4. Release the hold. The link domain keeps the datapath in reset for four more
   edges of the new clock.

Counters, maps, configuration and the table keep their contents. The block
then aligns, deskews and locks again at the new rate. RATE shows SWITCHING
until the hold is released.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Use
   * - pattern table
     - fakeram_256x128, single port
     - 1
     - read every cycle by the regenerator while RUN is set; written from
       APB while RUN is clear
   * - error maps
     - fakeregfile_128x64, one read and one write port
     - 8
     - one per lane and interleave, read-modify-write of one word per update

Both macros have typical Liberty views only, so their timing carries a 10%
derate and figures that rest on them are estimates. The project writes its own
simulation models of both, behind wrappers.

Floorplan
---------

The outline is a rectangle 1.2 times as tall as wide, sized for 54% utilization
of the core area outside the keep-out. The southwest corner holds a square
keep-out of a quarter of the width on a side for the PHY's LC-PLL, with no
rows, no cells and no M1 to M5 metal inside.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west edge above the keep-out
     - PHY pins grouped by lane (lane 0 lowest), clock pins at the middle,
       rate and test muxes beside them, input registers and front ends
   * - centre
     - decoders in lane order, deskew, symbol decode, regenerator and
       comparator
   * - north centre
     - pattern table, pins facing the regenerator
   * - east
     - eight map macros in two abutted columns of four, set against the south
       edge, the outer column flush with the east core edge, pins facing west
   * - east centre
     - map engines, counters and trigger, west of the macros
   * - north edge
     - APB pins, scan pins at the west end
   * - east edge, north part
     - err_trigger and status pins

Signals route on M1 to M7, power on M8 and M9 with M1 and M2 rails and a macro
grid.

The outline was derived from the measured cell area and fixed at RTL freeze,
so a later netlist moves neither the die nor the macros and pins. The
derivation measures the synthesized netlist, each register that the scan step will replace
counted at its scan flop's area, and the nine macros. With a core of width w,
height 1.2 w and a keep-out of w/4 on a side, the area outside the keep-out is
(1.2 - 1/16) w\ :sup:`2`, and 54% of it holds the cells and macros:

.. math::

   w = \sqrt{\frac{A_{cells} + A_{macros}}{0.54 \times (1.2 - 1/16)}}

Both sides are rounded up to whole sites and rows, and the die adds eight rows
(2.16 um) of margin on every side. On the RTL of the first full pass (flow run
7, floorplan report) this gave a core 133.38 um wide. The die is then fixed at
137.70 um wide and 1.2 times as tall, 165.24 um, which is a whole number of
rows, so the core is 133.38 x 160.92 um and holds the measured area at 53.7% of
the core outside the keep-out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cell area, scan flops counted
     - 7,275.9 um\ :sup:`2`
   * - macro area
     - 3,651.6 um\ :sup:`2`
   * - core
     - 133.38 x 160.92 um
   * - die
     - 137.70 x 165.24 um, 22,753.5 um\ :sup:`2`
   * - keep-out
     - 33.48 x 33.48 um

Rows and placed cells reach the core edge on the west and north sides, and no
placement blockage lies along them. The die-to-core margin holds only pins and
the power grid.

The first full pass used a die of 137.70 x 164.43 um (core 133.38 x 160.11 um),
which was 1.194 times as tall as wide.


Clock tree budget
~~~~~~~~~~~~~~~~~

Insertion delay is at most 350 ps from either word-clock pin to any flop or
macro clock pin at SS with derate, both muxes included, and skew at most
80 ps in each functional mode. The budget in SLVT:

.. list-table::
   :header-rows: 1

   * - Part
     - ps
   * - rate mux (gate and OR)
     - 40
   * - test mux (AO22)
     - 35
   * - trunk, west edge to centre
     - 50
   * - tree and leaves
     - 190
   * - margin
     - 35

The same structure in LVT comes to about 410 ps, so every cell on the clock
path is SLVT. SLVT cells may make up at most 35% of all cells, and LVT is
unrestricted.

The clock-gating checks on the rate mux legs and on every lane and map gate
must be met in every mode at SS and FF. The registers on port paths (PHY input registers, trigger and
status registers) stay within 25 ps of their mean arrival at SS and FF.
