CERREDO-DPRX verification
=========================

The block is verified at its ports by one self-checking testbench, which runs
twelve short runs on the RTL and on the netlists. A run plays one case or
several in turn (``+test=NAME,NAME``), each from both resets with the PHY lines
idle. Each case plays PHY streams
built by a transmitter model, drives an APB script, and checks every count, map
word and trigger against figures that a separate reference model has computed
from the same streams. The transmitter, the model and the testbench are
written from the CERREDO-DPRX specification and the CERREDO-DPRX interface
document, not from the RTL.

Reference model
---------------

``model/dprx_model.py`` is a word-level model of the receiver. It takes the
PHY lines as the testbench presents them, the configuration and the span of
deskewed words that are compared, and gives every counter, the eight maps, the
words that raise err_trigger and the map words captured by reads at full rate.
It finds the alignment pattern of each lane by itself and checks that the lane
skew is within ``DESKEW_DEPTH`` words.

The model carries its own GF(2^10) arithmetic and a t = 2 Reed-Solomon
decoder that follows the decoder result table of the specification case by
case, including the count of roots in range. It regenerates the expected
stream from the received stuffing vote, decodes 8b/10b with its own running
disparity, descrambles at both rates, keeps the per-codeword record of actual
errors, and applies the verdict rules, the sync rules and the map rules
(corrections held until frame c+3, clears over one codeword). It also takes a
given alignment in place of the first pattern and finds the alignment that a
search started at a given bit takes. A frame whose sixteenth bad word in a row
is its last word keeps sync and its verdicts.

The model counts the frames of a lock from its first compared frame. A whole
frame is a misaligned frame of an active lane when 32 or more of its words
have more than half of that lane's bits wrong, or when neither of the lane's
two frame control copies (frame symbols 4 and 5) holds the stuffing or the
no-stuffing code, at HBR in either disparity. The bad words are counted over
every word of the frame, and a word lost to sync is taken against the word
that the regenerator gives for it. The frame control copies come before any
loss of sync, which needs 16 words. The verdicts of the lane's codewords play
no part, and a loss of sync matters only through the bad words that follow it.
A lane with four misaligned frames in a row is told to realign at the next
frame start if its word 0 is compared, and drops at its pattern word in the
frame after. The first word not compared is then word 1 (UHBR) or word 2 (HBR)
of that frame, one word earlier for each word by which the lane leads the
latest lane, and the earliest of several such lanes ends the lock. A lane
whose frames are misaligned from lock frame 0 on therefore ends the lock one
word into lock frame 5 (two words at HBR).

From a search started on every lane at one line the model follows the
alignments to a lock that keeps every lane. Lanes whose frame starts lie
beyond ``DESKEW_DEPTH`` are never deskewed and search again after four frames
of lane 0, and a lane told to realign searches again from the word after its
pattern word. Each lock that a lane leaves is given with its counts, from its
first compared frame to its end.

Transmitter
-----------

``model/dprx_transmitter.py`` builds frames exactly as the specification
gives them: alignment sequence, two frame control copies, the stuffing slot,
the UHBR block headers, payload from the pattern table, PRBS7 or PRBS31 with
or without scrambling, 8b/10b coding with running disparity at HBR, and raw
Reed-Solomon parity. It then delays each lane by whole words and a bit offset,
flips the symbol bits that a case asks for, and can replace lines with idle
zeros or a lane with noise. At HBR the unused bits 20n+19 to 20n+10 carry a
fixed scramble, which the block must ignore.

Transmitter and model share only the 8b/10b code table in
``model/dprx_8b10b.py``, which checks itself against known code groups when
it is loaded. The parity is computed by polynomial division in the
transmitter and by solving the syndrome equations in the model, and the two
PRBS and keystream registers are written separately.

Case generator
--------------

``python3 tests/gen_cases.py`` (plain Python 3.11, standard library only)
writes every folder under ``tests/cases`` from fixed seeds, and a second run
gives identical files. A run name given as an argument limits it to that case.
It reads ``DESKEW_DEPTH`` from ``rtl/dprx_pkg.sv``, so the skew run stays at
the limit of the deskew FIFOs when the depth changes.

The generator refuses to write a case unless these checks pass:

* the model finds no error at all in the stream without its injected errors;
* the model finds exactly the injected symbols in every compared word;
* the alignment pattern appears in each active lane only at frame starts;
* every error-carrying frame is certainly compared and is followed by four
  clean compared frames, unless the case marks it as a frame that ends before
  the earliest lock that the specification allows, or as a frame whose
  verdict is certainly lost (compared whole, with the end of lock more than
  two words before word 0 of frame c+3, or certainly cut short), or the lock
  ends at a word that the case gives exactly;
* a lock in which the model tells a lane to realign must end, as a lost lock,
  at exactly the word that the model gives;
* after a timed CLEAR_COUNTERS, an error whose word and verdict both come
  before the earliest word that the clear can reach is not counted, an error
  whose word comes before it and whose verdict comes after the latest such
  word must lie in a frame that is compared whole, and no error word or
  verdict word may fall between the two;
* an error in a word that is compared in some corners and not in others
  fails the case;
* the script and every expected value, apart from checked words, come out the
  same at four timing corners (early and late lock, early and late end of lock
  and of a timed request).

Each of these checks has been seen to fail on a deliberately wrong model,
transmitter or case.

Timing of a run
---------------

A run is exact only where APB timing cannot move a count. Errors are placed
in frames that are certainly compared. The lock needs about four frames after
the stream starts, so error-carrying UHBR streams start errors at frame 8 and
HBR streams at frame 7, and the WAIT_LOCK bound is set so that a lock seen
within it started no later than the frame before the first error. Every
stream ends with at least four clean frames before RUN is cleared, so that the
last verdicts and the corrections that follow them are in. Counters are read
only after RUN is cleared and a SNAPSHOT is written.

A STREAM op that restarts a file always follows within one frame a link reset,
an APB reset, a rate write or a CONTROL write that restarts the datapath, so
the front ends cannot align on the old stream.

A run that must act at a given point of a frame (the map read, the map clear
and the end of lock in the maps run) times its single APB write from the
STREAM op with WAIT_WORDS alone. The result is the same for any arrival
between 5 and 80 ns after the wait ends and any map update 4 to 14 cycles
after the word's last line.

The hold cases of the skew run need the end of lock to the word. They use a
CONTROL write that changes only the LANES code (2 to 3, both four lanes), made
after an exact wait, which keeps from the compare every word from 30 words
after the word waited for. That figure holds for the bench's clock phases
when the play starts right after an APB op. A play started 1, 9 or 8 words
later moves the first word not compared by -1, +1 or +2, because the write
still waits for the same pclk edge. A write that clears RUN ends the compare
at the same word as a hold made at the same moment, because the lock falls at
the edge at which the datapath reset rises, and the two RUN clears of the skew
run use the same wait. The relock after such a hold, after the idle lines of
link_down and after lanes are told to realign, is fixed by the stream, because
alignment needs two sightings a frame apart and the first deskewed frame is
not compared. Wrong bits on lane 0
in every word around the verdict word, with mask bit 0 set, list the last
compared word in the trigger file, so a hold that lands one word away fails
the run. A RUN clear one word late compares word 0 of frame 11 and fires mask
bit 2, and one word early loses the verdict count.

The same rule aims the timed writes of the lock_end_counts and lanes_hold runs
at any word. The write starts on the first pclk edge after the word waited
for, so a UHBR play is started up to nine words late to put that word just
ahead of the edge, and the first word not compared is then 30 words after it,
counted on the active lanes. At HBR the word clock drifts against pclk, so
each HBR play of these runs uses a landing measured for the bench (27 words
after the word waited for, the lanes_hold play started 4 words late). A run
whose landing moves fails on the counts that show it (BIT_ERRORS0 in
lanes_hold, every count in lock_end_counts).

A lock that lanes leave after they are told to realign ends at the word that
the model gives, whatever the APB timing. The lanes that left align again on
their next two pattern words, so the third frame after the one in which they
dropped is the first deskewed frame and the block locks again at the fourth,
at both rates. The frame_timing run and the relocks of failing_verdicts and
bit_error_rate wait for status_lock to fall within the frame after that word
and to rise again at the relock frame. Wrong bits on lane 0 in the three
words before the first word not compared and in the two from it show that
word in BIT_ERRORS0 and TRIGGERS. A relock later than the relock frame fails
the WAIT_LOCK that waits for it, and in the first two relocks of frame_timing
a relock one frame earlier would count the errors of the frame before it. A
HOLD_LOCK op before each drop requires status_lock to stay high from
the lock until two lines ahead of that word, however late the op before it
ended, so a lock that ends early fails in the word in which it falls.

The failing_codewords run carries its errors from the first frame of the
stream, so the lock cannot start ahead of them. Its CLEAR_COUNTERS follows an
exact wait, as a hold does, and takes effect at a deskewed word from 7 words
before to 79 words after the word waited for at UHBR (8 before to 63 after at
HBR). The case places that span between the last error of a frame and word 0
of the next, two frames after the latest lock frame that the wait allows, so
every verdict taken after the clear belongs to a frame compared whole and
every count from the clear on is exact.

Checked words depend on when the lock starts and ends, so they are checked
against a range. The range assumes that a link-domain write takes effect 5 to
80 ns after its op starts, that status_lock is seen within 15 word clocks of
the lock, and that a word is compared 2 to 12 cycles after its last line, and
it is then widened by 32 words on each side. Every other count, verdict, map
word and trigger cycle is exact.

Runs
----

Skew is the spread of the lanes' arrival lines in words, and D stands for
``DESKEW_DEPTH``. The last column names the findings of the design review
that each run shows.

.. list-table::
   :header-rows: 1

   * - Run
     - Rate
     - Lanes
     - Skew
     - Pattern
     - Injected
     - Checked
     - Covers
   * - workload
     - UHBR
     - 4
     - 3 words, bit offsets
     - PRBS31, scrambled
     - one or two wrong symbols per lane in frames 8 to 24
     - every count, maps of lane 0, FIGURE checked_mbps
     - throughput, activity
   * - workload_hbr
     - HBR
     - 4
     - 3 words, bit offsets
     - PRBS7, scrambled
     - one or two wrong symbols per lane in frames 7 to 9
     - every count, FIGURE checked_mbps_hbr
     - throughput
   * - rate_switch
     - UHBR, HBR, UHBR
     - 4
     - 1 word
     - PRBS31, scrambled
     - errors in each rate, the UHBR stream played twice, a miscorrected
       codeword in the last frame compared before each switch
     - counts and maps summed over three locks with mask bits 0 to 2, the
       pending verdicts neither counted nor triggering, RATE fields, a RATE
       write that keeps the select, a RATE write refused during a switch
     - R2
   * - link_reset
     - UHBR, HBR
     - 4
     - 2 words
     - PRBS7
     - errors before and after each reset
     - counts cleared by each reset, reset values read in the first access,
       counters, snapshots, MAP_SELECT and MAP_DATA cleared by a reset that
       finds the gates of lanes 1 to 3 and of the maps closed, release in
       each rate, release with clk_uhbr stopped, a stopped clk_hbr freed by
       a link reset and a switch to UHBR, a stopped clk_uhbr freed by a
       link reset and a switch to HBR, and a switch to HBR after an APB reset
       and a link reset with clk_uhbr stopped, which still shows SWITCHING
       and neither leg on 4 pclk cycles after the write, CONTROL bit 10 set
       before each reset and read as 0 after it, an HBR link reset in
       mid-traffic with a miscorrected verdict still pending, counts zero
       after it
     - R1, S4
   * - apb_reset
     - UHBR, HBR
     - 4
     - 2 words
     - PRBS31
     - errors before and after each reset
     - counts kept across the reset, RATE back to UHBR, first access after
       release with CONTROL bit 10 read back as 1, unlisted address, write
       to ID
     - R1, R2
   * - codewords
     - UHBR
     - 4
     - 0
     - PRBS31, scrambled
     - on every lane and interleave: one and two errors, three errors with one
       root in range, with two roots in range and with none, a codeword
       pattern, four errors, errors in alignment, frame control, header,
       stuffing and parity symbols, errors at w and w + 128, one frame
       control copy of every lane turned into the stuffing code in two frames
       without stuffing (a tie, so no stuffing), one error at the last
       position (N-1) of every lane and interleave, and two corrected errors
       at w and w + 128 in each of frames 18 to 147
     - verdict counts, every map word in use with both counts of both halves
       past 128, TRIGGERS with mask bit 1 alone, so mask bit 2 off while 12
       codewords are miscorrected
     - R5, R8 at zero skew
   * - codewords_hbr
     - HBR
     - 4
     - 1 word
     - PRBS7, scrambled
     - as codewords, with data substitutions that keep the disparity, plus an
       invalid code group, a disparity error, a frame control copy turned into
       the other code in a frame with stuffing, the first copy of every lane
       turned into the stuffing code in a frame without (a tie), and a broken
       K28.5
     - verdict counts, code and payload errors, every map word in use,
       TRIGGERS with mask bits 0 and 1 and 12 miscorrections
     - R5
   * - skew
     - UHBR
     - 4
     - D words, offsets 0 to 11 bits
     - PRBS31
     - the same codewords on the earliest and the latest lane, errors on
       every lane, miscorrections on the latest and the earliest lane
       (verdicts alone in word 0 of frame 11 and beside a wrong bit in word
       0 of frame 12), then seven more plays of the stream: four with a
       datapath hold one cycle before, in, and one and two cycles after the
       verdict of frame 22, each followed by the relock at frame 29 and its
       first verdict, one whose lane 3 loses its alignment with word 0 of
       frame 39, which would take a miscorrected verdict, and two ended by a
       RUN clear whose first word not compared is word 0 of frame 11, which
       takes the miscorrected verdict of frame 8, and then the word before it
     - err_trigger of mask bits 0 and 2 against triggers.hex in all eight
       plays, counts after each, maps
     - R6, R8 at the largest skew, T1
   * - lanes
     - HBR
     - 1, then 2
     - 1 word, lanes 2 and 3 noise
     - table, unscrambled
     - D28.5 read as K28.5 at either disparity, K28.3 and K23.7 read as data,
       one frame control copy lost
     - counts show no slip, table write refused while RUN is set
     - R4, S1
   * - maps
     - UHBR
     - 4
     - 0
     - PRBS31
     - errors at positions 10 and 138 of map 0 and 120 of map 3 in every
       frame 8 to 16
     - read at full rate between the updates of w and w + 128, clear of map 0
       at full rate, reads idle and gated, end of lock between held
       corrections
     - R3, S5
   * - link_down
     - UHBR
     - 4
     - 1 word
     - PRBS31, scrambled
     - sixteen bad words on three lanes in each of four frames, with one
       error in each codeword of the fourth lane, two runs of fifteen, then
       six frames of idle lines, one error on every lane in frame 32, the
       first deskewed frame after the relock, and a miscorrected codeword in
       frame 33, the first compared frame
     - out-of-sync words, verdicts and map corrections withheld, loss and
       return of lock, frame 32 not compared, CLEAR_COUNTERS, mask bit 2
       alone after the relock (one trigger, from the first verdict)
     - lock and sync rules
   * - lane_gating
     - UHBR
     - 1, 4, 2, 4
     - 2 words
     - PRBS7
     - errors on active and gated lanes
     - gated lanes not counted, lanes working after a link reset and after an
       APB reset that found them gated, SNAPSHOT with CLEAR_COUNTERS
     - S6
   * - alignment_loss
     - UHBR
     - 2
     - 2 words, lane 1 latest at offset 13 bits
     - PRBS7
     - frame bit 10 of lane 1's alignment word (``phy_rx_data[23]`` in the
       frame's second line) wrong in frames 9 to 12, corrected codewords on
       both lanes, wrong bits on lane 0 in the last four words of frame 11
       and in words 1 and 3 of frame 12
     - lock lost at lane 1's fourth missed pattern, LINK_STATUS with lane 0
       aligned and lane 1 not, counts with word 0 of frame 12 compared and
       word 1 not, so the verdict of frame 9 counts
     - alignment rule
   * - frame_timing
     - UHBR, HBR
     - 4 then 1 (UHBR), 2 then 1 (HBR)
     - 2 words, bit offsets, lane 2 earliest and lane 3 latest (UHBR); 1
       word (HBR)
     - PRBS7
     - UHBR: copy 0 of lane 2 and copy 1 of lane 0 hit in every frame 8 to
       48, copy 1 of lane 1 in frames 24 to 48, lane 0 uncorrectable in
       frames 8 to 11, both copies of lane 3 hit in frames 12 to 15. From lock
       frame 0 of the lock at frame 21, lane 0 uncorrectable and lane 3
       miscorrected on both interleaves, both copies of lane 1 hit in lock
       frames 0 to 2 and of lane 2 in frames 28 to 31. From lock frame 0 of
       the lock at frame 37, sync lost in frames 37 to 43 through lanes 1 to
       3, stuffing in frames 40 to 43, both copies of lane 0 hit in lock
       frames 0 to 2 and in frames 44 to 47. In the lock at frame 53, every
       bit of lane 1 wrong in 31 words of each of frames 53 to 56 and in the
       last 32 words of each of frames 57 to 60. HBR: copy 1 of lane 0 and copy
       0 of lane 1 hit in every frame 7 to 28, stuffing in frames 8 to 11,
       K28.0 of positive disparity in copy 0 of lane 0 in frames 12 to 15,
       both copies of lane 1 hit in frames 12 to 15, both copies of lane 0 in
       lock frames 0 to 2 of the lock at frame 21 and in frames 25 to 28.
       Played with lane 0 alone only (the UHBR stream runs to frame 95):
       every bit of lane 0 wrong in words 100 to 139 of frames 74 to 77 and
       in words 100 to 119 of frames 84 to 89
     - HOLD_LOCK over each lock up to its end. With four lanes, lane 3 drops
       in frame 17, lane 2 in frame 33 (the last word of frame 32 is the
       first not compared), lane 0 in frame 49 and lane 1 through its bad
       words alone in frame 62, each ending the lock for every lane, with
       LINK_STATUS read while the lane searches and the relock four frames
       after the drop. With lane 0 alone the first lock holds to lane 0's
       drop in frame 49. The lock at frame 53 ends with lane 0's drop in
       frame 79, after four frames whose 40 bad words lose sync at word 116,
       so that 24 of them are lost to sync, and the lock at frame 83 holds
       through six frames of 16 compared and 4 lost bad words. At HBR lane 1
       drops in frame 17 and lane 0 in frame 30 with two lanes, lane 0 in
       frame 30 alone. Every count of the thirteen locks
     - lock and sync rules
   * - failing_codewords
     - UHBR, HBR
     - 1
     - 0
     - PRBS7
     - bit 0 wrong in the symbols at codeword positions 20, 60 and 100 of
       interleave 0 (frame symbols 40, 120 and 200) of lane 0 in every frame
       from the first, a codeword that the decoder gives up on
     - CLEAR_COUNTERS once the lock stands, HOLD_LOCK over the 47 UHBR frames
       (12 HBR frames) that follow, then every count, with one UNCORRECTABLE
       verdict for each frame from the second before the clear's frame on
     - lock and sync rules
   * - failing_verdicts
     - HBR, UHBR
     - 2 (HBR), 1 (UHBR)
     - 1 word, bit offsets (HBR)
     - PRBS7
     - both copies of lane 0 hit in the first four error frames, so the
       lock that follows starts at a frame fixed by the stream. From its lock
       frame 0, a miscorrecting pattern of three errors in interleave 0 of
       lane 1 in each of 12 HBR frames with mask bit 2 alone, and at UHBR
       every bit of lane 0's words 4 to 19 wrong in each of 12 frames
     - HOLD_LOCK over both locks of each play. HBR: MISCORRECTED and
       TRIGGERS 12 each, one for every verdict of the lock. UHBR: 178
       out-of-sync words in each frame and no verdict
     - lock and sync rules
   * - bit_error_rate
     - UHBR
     - 4
     - 2 words, bit offsets
     - PRBS31, scrambled
     - both copies of lane 2 hit in frames 8 to 11, then random bit errors at
       a rate of 3e-3 on lane 2 in frames 17 to 28, lock frames 0 to 11 of
       the lock that follows (158 wrong bits)
     - HOLD_LOCK over both locks, every count, mask bits 0 and 1
     - lock and sync rules
   * - lock_end_counts
     - UHBR, HBR
     - 1
     - 1 word
     - PRBS7
     - one wrong payload bit (UHBR) or another data byte (HBR) in every data
       symbol of lane 0 from the first compared frame on
     - a RUN clear in mid-frame at an exact word, then every count and the map
       words of lane 0 around the last compared symbols; a SNAPSHOT while
       locked in mid-frame whose SYMBOL_ERRORS0 (and BIT_ERRORS0 at UHBR)
       equals its PAYLOAD_ERRORS0
     - counts at the end of a lock
   * - lanes_hold
     - UHBR, HBR
     - 2 then 4 (UHBR), 1 then 2 (HBR)
     - 1 word
     - PRBS7
     - in every frame a miscorrected codeword on lane 0 interleave 0, a
       corrected one on interleave 1 and at UHBR an uncorrectable one on lane
       1; 1, 2, 4 and 8 wrong bits on lane 0 in the four words before word 0
       of the verdict frame
     - a CONTROL write that changes only LANES with the second word before
       word 0 as first word not compared, shown by BIT_ERRORS0; every verdict
       taken with that word 0 counted
     - verdicts at the end of a lock
   * - false_lock
     - UHBR
     - 1
     - 0
     - table of 29 entries holding the alignment word at frame word 100,
       unscrambled, no stuffing
     - none
     - five RUN restarts at random places of the frame: status_lock rises 0 to
       15 words after the frame phase of the pattern met first (word 100 or
       word 0); a lock on word 100 stays for four frames, ends within two
       more and the block locks again on word 0; then LINK_STATUS 0x63 and no
       error over six frames
     - lock on the transmitter's frames
   * - false_lock_lanes
     - UHBR
     - 4
     - 7 words, bit offsets
     - the table of false_lock
     - none
     - three RUN restarts timed so that the lane searches begin at stream
       line 50, 103 and 4. After the first every lane locks on word 100
       (status_lock rises 0 to 15 words after frame phase 107). After the
       others some lanes align on word 0 and the rest on word 100, beyond
       D, and LINK_STATUS reads 0x1E three frames later. 24 frames after
       each restart LINK_STATUS reads 0x7F and no lane counts an error over
       six frames
     - lock on the transmitter's frames with lanes split beyond D
   * - false_lock_near
     - UHBR
     - 4
     - 7 words, bit offsets
     - table of 29 entries holding the alignment word at frame word 192,
       unscrambled, no stuffing
     - none
     - a RUN restart timed so that the lane searches begin at stream line
       196, which aligns lanes 0 and 2 on word 0 and lanes 1 and 3 on word
       192, within D. Two frames into the lock BIT_ERRORS0 reads 0 and
       BIT_ERRORS1 and BIT_ERRORS3 at least 1,980. 24 frames after the
       restart LINK_STATUS reads 0x7F and no lane counts an error over six
       frames
     - lock on the transmitter's frames with lanes split within D
   * - false_lock_block
     - UHBR
     - 1
     - 0, lane 0 delayed by 1 word and 7 bits
     - one table entry holding 16'h3CFC at payload bits 72 to 87, so every
       block start carries the alignment word, unscrambled, no stuffing, two
       idle frames ahead of the stream
     - none
     - four RUN restarts timed so that the search begins at random lines of
       the frame. Each walks from block start to block start (27, 18, 20 and
       28 locks), and every lock rises 0 to 15 words after its phase, holds
       until two words before its end one word into lock frame 5, where the
       frame control copies have left four frames misaligned, and falls
       within 34 words after. The lock on frame bit 0 then holds for ten
       frames, every error count equals the model's sum over the locks on
       block starts, and over six more frames no error is counted and
       LINK_STATUS reads 0x63
     - lock on the transmitter's frames where the payload copies the
       alignment word at every block start
   * - false_lock_sync
     - UHBR
     - 1
     - 0, lane 0 delayed by 3 bits
     - table of 40 entries holding the alignment word at frame word 100, the
       no-stuffing code in frame symbol 204 (the first frame control copy of
       that timing) and the complement of the frame's words 3 to 20 in words
       103 to 120, unscrambled, no stuffing, two idle frames ahead of the
       stream
     - none
     - four RUN restarts timed so that the search begins at lines 112, 92,
       37 and 47 of the frame. The last three lock on word 100, where every
       frame holds a frame control code and loses sync at word 19 with 16
       compared bad words, and 93 more are lost to sync. Each such lock rises
       0 to 15 words after its phase, holds until two words before its end
       one word into lock frame 5 and falls within 34 words after. The lock
       on frame bit 0 then holds for ten frames, every error count equals
       the model's figure for the lock on word 100, and over six more frames
       no error is counted and LINK_STATUS reads 0x63
     - lock on the transmitter's frames where a false timing holds a frame
       control code and loses sync early in every frame
   * - reset_trigger
     - UHBR, HBR
     - 1
     - 1 word
     - PRBS7
     - one wrong bit in every other word of lane 0, mask bit 0
     - link_rst_n falls in the word after an err_trigger pulse, at a random
       word, for 3 to 10 pclk cycles; err_trigger low from the fall until 64
       words after the release; counts and CONTROL at their reset values
     - link reset

Every UHBR run carries block headers at their fixed frame bits, so the payload
count of S2 is exercised throughout.

Expected figures
----------------

Stimulus lengths are in lines of each file. The counts are the sums over
lanes at each counter read of the run, and verdicts are given as corrected,
miscorrected and uncorrectable codewords.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Bit errors
     - Code errors
     - Payload errors
     - Verdicts
     - Out of sync
     - Triggers
   * - workload
     - 5,940 UHBR
     - 160
     - 0
     - 150
     - 68, 0, 0
     - 0
     - 87
   * - workload_hbr
     - 7,112 HBR
     - 82
     - 0
     - 15
     - 12, 0, 0
     - 0
     - 15
   * - rate_switch
     - 2,970 UHBR, 6,096 HBR
     - 164
     - 0
     - 104
     - 32, 0, 0
     - 0
     - 50
   * - link_reset
     - 2,772 UHBR, 6,096 HBR
     - 12, 0, 52, 0, 52, 52, 12, 52
     - 0
     - 11, 0, 11, 0, 11, 11, 11, 11
     - 8, 0, 0 each, none in the second and fourth
     - 0
     - 8, 0, 11, 0, 11, 11, 8, 11
   * - apb_reset
     - 2,772 UHBR, 6,096 HBR
     - 120
     - 0
     - 70
     - 32, 0, 0
     - 0
     - 49
   * - codewords
     - 30,096 UHBR
     - 7,074
     - 0
     - 6,825
     - 1,088, 12, 20
     - 0
     - 22
   * - codewords_hbr
     - 9,652 HBR
     - 681
     - 9
     - 113
     - 24, 12, 20
     - 0
     - 123
   * - skew
     - 9,108 UHBR
     - 200, 434, 669, 905, 1,142, 1,402, 1,536, 1,670
     - 0
     - 187, 406, 625, 844, 1,063, 1,292, 1,414, 1,536
     - 21, 2, 1, then 42, 5, 2, then 63, 9, 3, then 84, 13, 4, then
       105, 17, 5, then 127, 21, 7, then 131, 22, 7 twice
     - 0
     - 31, 72, 114, 157, 201, 257, 278, 299
   * - lanes
     - 7,620 HBR
     - 13, 43
     - 5, 15
     - 2, 6
     - 5, 0, 0 then 14, 0, 0
     - 0
     - 5, 14
   * - maps
     - 4,356 UHBR
     - 408
     - 0
     - 408
     - 69, 0, 0
     - 0
     - 0
   * - link_down
     - 8,712 UHBR
     - 6,275, 32
     - 0
     - 6,115, 32
     - 2, 0, 9 then 8, 1, 0
     - 488, 0
     - 107, 1
   * - lane_gating
     - 2,772 UHBR
     - 8, 22, 56
     - 0
     - 7, 21, 53
     - 2, 0, 0 then 8, 0, 0 then 20, 0, 0
     - 0
     - 4, 10, 26
   * - alignment_loss
     - 2,970 UHBR
     - 12
     - 0
     - 4
     - 3, 0, 0
     - 0
     - 10
   * - frame_timing
     - 19,008 UHBR, 19,304 HBR
     - 12,809, 16,553, 16,646, 16,724
     - 0, 0, 54, 93
     - 11,818, 15,388, 15,388, 15,388
     - 47, 18, 38, then 75, 18, 73, then 117, 18, 73, then 148, 18, 74
     - 854, 1,674, 1,674, 1,674
     - 596, 914, 956, 998
   * - failing_codewords
     - 12,078 UHBR, 12,700 HBR
     - 141, 36
     - 0, 36
     - 141, 36
     - 0, 0, 50, then 0, 0, 15
     - 0
     - 0
   * - failing_verdicts
     - 16,764 HBR, 6,534 UHBR
     - 191, 4,042
     - 10 each
     - 36, 3,692
     - 6, 12, 0, then 12, 12, 0
     - 0, 2,136
     - 12 each
   * - bit_error_rate
     - 6,534 UHBR
     - 161
     - 0
     - 137
     - 4, 0, 24
     - 0
     - 151
   * - false_lock_block
     - 792 UHBR
     - 15,110, 10,070, 11,190 and 15,670, each followed by 0
     - 0
     - 7,545, 5,025, 5,585 and 7,825, each followed by 0
     - 0, 0, 162, then 0, 0, 108, then 0, 0, 120, then 0, 0, 168, with
       none after each
     - 0
     - 1,835, 1,225, 1,355 and 1,905, each followed by 0
   * - false_lock_sync
     - 792 UHBR
     - 0, then 1,665 three times, each followed by 0
     - 0
     - 0, then 1,560 three times, each followed by 0
     - none
     - 0, then 895 three times, each followed by 0
     - 0, then 90 three times, each followed by 0

The twelve runs play 241,760 words in all. Counts of the skew run add up over
its plays. Across the four hold plays MISCORRECTED moves by 3, 4, 4 and 4 (the
verdict of frame 22 is counted from the hold in the verdict's cycle on) and
TRIGGERS by 41, 42, 43 and 44 (one more compared word of lane 0 each time,
never the verdict word). The play that loses the lock adds 4 and 56. The RUN
clear with word 0 of frame 11 adds 1 and 21 (the verdict of frame 8 counts
without its trigger), and the clear one word earlier adds 0 and 21 (the count
register is cleared with RUN).

Points settled by the model
---------------------------

Where the specification leaves a choice, the model takes the one below, and
the cases depend on it.

.. list-table::
   :header-rows: 1

   * - Topic
     - Rule in the model
   * - PRBS and keystream registers
     - A tap at stage k takes the bit shifted in k steps earlier, so PRBS7
       gives b(n) = b(n-7) XOR b(n-6) from seven ones.
   * - HBR payload errors
     - A data symbol is a wrong byte when its group is a control code, is no
       data group in either column, or decodes to another byte. A disparity
       error alone is not a payload error.
   * - HBR receive disparity
     - After each symbol but parity the disparity follows the standard
       sub-block rule applied to the received bits, valid or not. A code error
       is a group that is not in the column of the current disparity, so a
       control code read at the wrong disparity counts once where it arrives
       and any later symbol that the slip makes illegal counts again.
   * - Corrections in the maps
     - Added whenever the decoder's own result is corrected, also for
       codewords that the comparator counts as miscorrected.
   * - Correction at position 0
     - Applied in the update of position 0 of frame c+3, in the cycle the
       verdict arrives.
   * - Trigger mask bit 1
     - Fires in the word in which a codeword's count of wrong symbols becomes
       three. A codeword takes at most one symbol from each word at both
       rates.
   * - Largest skew
     - D words between the earliest and the latest arrival line of a deskewed
       word, with bit offsets on both lanes.
   * - Trigger mask bit 2
     - Fires in word 0 of frame c+3 when it is compared and at least one
       verdict of frame c on an active lane is miscorrected.
   * - Verdict at the end of a lock
     - Counted when the first word not compared is word 0 or later, or up to
       two words earlier for a datapath hold with RUN set. A lock lost
       through the deskew counts it only when word 0 is compared.
   * - Trigger line
     - The stream line that holds the last bit of the last-arriving lane's
       word.
   * - Missing alignment pattern
     - One frame without the pattern on a lane, from a symbol error, keeps the
       lane aligned and deskewed.
   * - Frame control votes at HBR
     - K28.0 and K28.3 of either disparity vote.
   * - Bad-word run
     - Restarts at every frame start. No case places a run across a frame
       boundary.
   * - SWITCHING
     - Still set when the APB access that follows a RATE write arrives.

Rate switch on the routed netlist
---------------------------------

The rate_switch run is also played on the netlist of the routed database with
that database's delays annotated, once at SS and once at FF, with both word
clocks running throughout. It locks at UHBR, switches to HBR while the UHBR
stream is still playing and RUN is set, locks again, switches back in the same
way and locks a third time. Its counters and maps must then match the
reference model exactly as in the RTL run. Faults of the rate mux, such as a
short pulse on clk_link while one leg closes and the other opens, show only
with delays, so this simulation is the layout's test of R2.

``make check-rate-switch`` runs it with these variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``SDF_ODB``, ``SDF_SPEF``, ``SDF_SDC``
     - ``6_final.odb``, ``6_final.spef`` and ``6_final.sdc`` of the run that
       is signed off
     - routed database, its extracted parasitics and its constraints
   * - ``NETLIST``
     - ``6_final.v`` of the same run
     - hand-off netlist, which the simulated netlist must match
   * - ``RATE_SWITCH_DIR``
     - ``build/checks/rate_switch``
     - work folder
   * - ``RATE_SWITCH_FAULT``
     - none
     - fault run, see below

The check takes these steps:

1. ``scripts/write_sdf.tcl`` reads the database in one OpenROAD session per
   corner, with only that corner's ASAP7 libraries and the typical views of
   the SRAMs, reads the constraints and the SPEF, and writes the SDF with
   ``write_sdf`` and the netlist with ``write_verilog``. Icarus 13 splits an
   SDF port path at every dot, escaped or not, so the session first turns
   every character of an instance name other than a letter, a digit or an
   underscore into an underscore (9,716 names). ``make write-sdf`` runs the
   same script alone.
2. The netlists of both sessions must be identical and must hold exactly the
   cells and connections of the hand-off netlist.
3. A copy of each SDF is written that Icarus can read (see below).
4. ``scripts/cell_models.py`` writes the kit's cell models with their path
   delays kept and their timing checks removed, and Icarus compiles them with
   the netlist, copies of the SRAM models, the testbench and
   ``tb/netlist_timing.sv`` (``-gspecify -ginterconnect``, ``-Tmax`` for SS
   and ``-Tmin`` for FF).
5. ``$sdf_annotate`` loads the copy at time zero and the run is played.

Icarus is used because Verilator has no SDF annotation and ignores specify
blocks. The flops start unknown in these models, so the resets must clear
every state that the run depends on. Two registers have a reset for this
reason alone. The decoders' syndrome sums are loaded with a codeword's first
symbol at every frame start, and the map engines' ``next_word`` is set by a
map clear before it is read, so neither start value reaches an output. In the
synthesized gates, though, both loads keep an unknown old value, which
four-state cell models cannot resolve: the sums of one interleave stayed
unknown from the start through the Chien search to ``err_trigger``, and
``next_word`` held the APB response unknown after the first map clear.

A run passes when the testbench prints BENCH PASS, the annotation gives no
error or warning, and a rising edge of clk_uhbr reaches the rate mux output
later than it left the port, which shows that the delays were applied. A
missing file, a tool error or a time-out (90 minutes for each tool run unless
``CHECK_TIMEOUT`` gives another figure in seconds) fails the check.

Annotation
~~~~~~~~~~

Icarus 13 takes no COND entry (a condition written as an expression aborts
the whole file), performs no timing checks, and finds each end of an
INTERCONNECT entry by a linear search of the flat top scope. The copy
therefore keeps the following entries of the SDF written by OpenSTA, with
figures at SS:

.. list-table::
   :header-rows: 1

   * - Entries
     - Count
     - In the copy
   * - unconditional cell arcs (IOPATH)
     - 105,162
     - annotated
   * - cell arcs given only under conditions (XOR, XNOR and similar)
     - 8,408
     - annotated as one unconditional arc spanning the earliest and the
       latest of its conditional delays
   * - conditional cell arcs (COND IOPATH)
     - 95,253
     - not annotated, the cell's unconditional arc applies
   * - wires of 5 ps or more (INTERCONNECT)
     - 31,244 (32,902 at FF)
     - annotated
   * - wires below 5 ps
     - 109,257
     - not annotated, so each such wire is 0 ps instead of up to 5 ps
   * - wires into output ports
     - 49
     - not annotated, Icarus cannot place a wire delay behind a flop output
   * - wires into SRAM pins
     - 1,307
     - not annotated, Icarus finds no bit of the SRAM models' ports
   * - SRAM arcs (clock to read data)
     - 640
     - not annotated, because the SRAM models have no specify block. The
       check compiles copies of the models that return read data after the
       delay of these arcs (218 ps at both corners, from the typical views),
       so that a flop clocked later than the macro still takes the old word.
   * - timing check blocks (SETUP, HOLD, WIDTH, RECOVERY)
     - 9,004
     - not annotated, Icarus has no timing checks

Icarus 13 also ignores the TIMESCALE entry and reads every figure in the time
unit of the annotated module, so the copy gives its figures in nanoseconds and
the timed cell models have a precision of 1 ps. Setup or hold violations show
only through wrong function, never as a timing check message.

Fault run
~~~~~~~~~

``make check-rate-switch RATE_SWITCH_FAULT=5000`` plays the SS run once with
the enable of the UHBR leg's clock gate forced high for 5,000 ns from the
moment it falls in the first switch, so clk_link carries both word clocks
ORed while HBR is expected. This run must fail.

Runs
~~~~

The first two runs below were made on the first full pass's ``base_eco``
(6_final.odb and 6_final.spef), the next two on run 13's database, the
check itself inside that run's ``make signoff`` and the fault run beside it,
both against the views netlist, and the last two inside the ``make signoff``
of runs 21 and 22. Each runs with one core, three or four at a
time on one machine. Writing the SDF
and netlist takes 30 to 35 s per corner and compiling 10 to 13 s. Loading the
annotation takes about 20 minutes of each run, and the 26.3 us of the case
about 30 minutes more.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Wall time
   * - ``make check-rate-switch``
     - CHECK PASS: BENCH PASS at SS and FF, three locks at the expected
       rates, and every counter and map word equal to the reference model's
       figures (checked words 10,093 at SS and 10,092 at FF, within their
       range)
     - 55 min
   * - ``make check-rate-switch RATE_SWITCH_FAULT=5000``
     - CHECK FAIL: ``BENCH FAIL status_lock=0, not 1, after 3557 words``
       (script line 12, 8,006 ns), the HBR lock never came while both legs
       drove clk_link
     - 33 min
   * - ``make check-rate-switch``, run 13
     - CHECK PASS: BENCH PASS at SS and FF (rate mux delay 55.0 ps at SS,
       32.0 ps at FF), locks at 1,070, 6,136 and 13,288 ns
     - 57 min
   * - ``make check-rate-switch RATE_SWITCH_FAULT=5000``, run 13
     - CHECK FAIL: ``BENCH FAIL status_lock=0, not 1, after 3557 words``
       (script line 12, 8,006 ns)
     - 37 min
   * - ``make check-rate-switch``, run 21
     - CHECK FAIL at SS and FF: ``BENCH FAIL apb_pready=x apb_pslverr=x
       after presetn release`` (script line 1, 380 ns); the check reports no
       delay through the rate mux, since the run ended before the first lock
     - 15 min
   * - ``make check-rate-switch``, run 22
     - CHECK PASS: BENCH PASS at SS and FF (rate mux delay 55.0 ps at SS,
       32.0 ps at FF), locks at 2,050, 7,805 and 12,610 ns
     - 33 min
   * - ``make check-rate-switch``, run 23
     - CHECK PASS: BENCH PASS at SS and FF (rate mux delay 55.0 ps at SS,
       32.0 ps at FF), locks at 2,050, 7,805 and 12,610 ns
     - 43 min
   * - ``make check-rate-switch``, run 24
     - CHECK PASS: BENCH PASS at SS and FF (rate mux delay 55.0 ps at SS,
       32.0 ps at FF), locks at 2,050, 7,805 and 12,610 ns
     - 41 min

Two earlier attempts failed and led to the present check. In the first, every
run stopped at 20 ns with ``apb_pready=x while presetn is asserted``. Icarus
had read the picosecond figures as nanoseconds, so no annotated cell changed
its output within the run. The copy now gives nanoseconds. In the second,
without the SRAM read delay, the SS run locked three times and matched every
counter but failed at 19,216 ns with ``READ 0x003c returned 0x00020000,
expected 0x00020002``. The models then returned read data at the clock edge,
so a map flop clocked after its macro could take the word read on that edge.
With the read delay the same case passes at both corners. The fault run above
was made before the read delay was added. It fails at the HBR lock, long
before the first map read, where the run without the fault locked at
6,136 ns.

Not checked by this simulation: timing checks of any kind, wires below 5 ps,
the state dependence of cell delays, and the SRAMs beyond their typical access
time. A run takes close to an hour, almost half of it in loading the
annotation.

The rate mux delay that the passing runs printed was measured from the first
edge at the mux output after power-up, so the SS figure (97,054 ps) includes
the wait for the leg to open. The probe now waits for the first lock and the
check requires a figure between 0 and 1,000 ps. With the corrected probe the
SS run printed 54.0 ps and was stopped after its first lock, so no full run
of the check in its final form was made.

Not covered
-----------

Saturation of the 32-bit counters, of the 48-bit checked word and of the
16-bit map counts is not reached by any run, so a saturated MISCORRECTED
beside a trigger is not checked either. No case clears or snapshots the
counters at the edge of a verdict, so those rows of the interface document
rest on the RTL as read, not on a run. The verdicts pending at a link reset
are shown only by zero counts after it, which the reset gives in any case. No
case loses sync in the last word of a frame, carries a bad-word run across a
frame boundary or changes the table length while RUN is set. No case ends a
lock by other means between the frame start at which a lane is told to realign
and the pattern word at which it drops, and no HBR case sends a lane searching
through its bad words or counts bad words lost to sync. No mutant has been
seen to fail on the 20-word bursts of frame_timing alone, because the one that
counts every word lost to sync as bad already fails at the lock at frame 37.
No case plays a stream that also shows the pattern, a frame control code in a
copy of every lane and fewer than 32 bad words at a second timing, which the
specification lists among the links not held on the transmitter's timing. Scan
shift is checked by its own simulation. The cases of the misaligned-frame rule
(frame_timing, failing_codewords, failing_verdicts, bit_error_rate,
false_lock_sync and the present false_lock_block) were played on the
synthesized and the final netlist by the gate-level runs of run 24's sign-off
(24 of 24 items passed).

The release order of the link reset and the four-edge datapath hold are not
checked to the edge. Both end a few clk_link edges after link_rst_n rises or
a hold is withdrawn, and the testbench knows neither moment to the edge,
because link_rst_n is released on a pclk edge that coincides with a word
clock edge and APB writes reach the link domain through synchronizers. A
datapath reset one or two edges shorter still lasts two edges or more, and it
only moves the start of the alignment search by those edges.

Sign-off and mutant runs
------------------------

``signoff run signoff/cerredo_dprx.toml --only
lock,design,bench,coverage,mutants --out build/signoff-bench2 -j 4`` was run on
the sources of commit 25790eb, whose model, cases and testbench this document
describes. It gave SIGNOFF PARTIAL in 4 min 14 s, with every check that it
ran passing.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock
     - 2 of 2 items passed
   * - design
     - 14 of 14 items passed
   * - bench
     - 18 of 18 items passed, the twelve runs among them, in 38 s with four
       jobs on a shared machine. The twelve runs take 9.7 s one after another.
   * - coverage
     - lines 99.376 % (1,433 of 1,442), branches 98.907 % (724 of 732)
   * - mutants
     - all 30 of 30 caught (one more proved equivalent), control 18 of 20
       caught

The draw reaches the frame control logic of the comparator with one mutant
(105, the value that a frame start loads into ``lane_control`` inverted, so
that no frame of a lock is misaligned through its copies), which
reset_trigger is the first run to catch. It does not reach the count of bad
words (``lane_last_bad``), which the hand-applied mutants below cover. Two
mutants survive, both in the control draw and neither in the comparator.
Neither changes a port.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Why no run fails
   * - 94 (control)
     - ``rtl/dprx_rs_decoder.sv`` line 97
     - the datapath reset stuck at 0 in the logic of decoder 0's
       ``evaluate``
     - ``evaluate`` only steps the search registers, and the load at word
       N-4 of every frame sets them again. A verdict needs two loads after
       the reset, so nothing stepped during the reset reaches one.
   * - 98 (control)
     - ``rtl/dprx_map_engine.sv`` line 169
     - the same reset stuck at 0 in the logic of map 4's ``address``
     - A command during the reset loads ``address`` but leaves the engine
       idle, and every later read loads ``address`` again before it uses it.

Three survivors of run 13, and mutant 7 of an earlier draw, are caught by
the runs that were extended for them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Run
     - Failure
   * - 25 (all)
     - ``u_link_reset.u_hold_sync.q`` never reset
     - link_reset
     - the switch after the APB and link resets takes the stale acknowledge
       and opens the HBR leg at once (``READ 0x0004 returned 0x00000400,
       expected 0x00000100``)
   * - 92 (control)
     - ``publish`` inverted in the Chien search of decoder 1, interleave 0
     - codewords
     - the error at position N-1 is published with the value of the step
       before, which is zero, so one corrected codeword is missing
       (``READ 0x0140 returned 0x0000043f, expected 0x00000440``)
   * - 109 (control)
     - ``run && frame_valid`` stuck at 1 in the logic of ``tracking``
     - link_down
     - the regenerator keeps tracking through the lost deskew and locks in
       frame 32 (``READ 0x0100 returned 0x00000007, expected 0x00000005``)
   * - 7 (all)
     - ``slice[10]`` stuck at 1 in the pattern compare of lane 1, so lane 1
       takes its pattern with frame bit 10 wrong as a hit
     - alignment_loss
     - lane 1 keeps its alignment through four missed patterns and the lock
       stays (``status_lock=1, not 0, after 2176 words``)

Runs on the RTL of earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The present testbench and cases were played on scratch copies of ``rtl/`` as
of commit 51cb60d (the comparator before bad words lost to sync counted),
release 1.3 (commit 918210b) and release 1.2 (commit 71b70f2), one case at a
time. On the two releases only false_lock_sync and frame_timing were played
again after they changed, and the other 23 cases stand as played before.
Script lines are counted from 0, and word edges from the last STREAM op.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cases that fail, first message
   * - commit 51cb60d
     - false_lock_sync: ``BENCH FAIL status_lock=1, not 0, after 34 words
       (script line 234, 25947.600 ns, word edge 3293)``, the first lock on
       word 100 still standing one word into lock frame 5. frame_timing:
       ``BENCH FAIL status_lock=1, not 0, after 229 words (script line 57,
       31998.600 ns, word edge 15862)``, lane 0 alone keeping the lock at
       frame 53 through the 40-word bursts. The other 23 cases pass.
   * - release 1.3
     - failing_codewords: ``BENCH FAIL status_lock=0 after 18 of 9584 words
       that must stay locked (script line 6, 2163.600 ns, word edge 1987)``,
       the lock falling at lock frame 7, just after the counter clear.
       frame_timing, failing_verdicts and bit_error_rate fail at the first
       drop through the frame control copies (``status_lock=1, not 0``,
       script lines 5, 6 and 5), false_lock_block at its first lock on a
       block start (``status_lock=1, not 0, after 34 words``, script line
       18), and false_lock_sync at its first lock on word 100 (as on commit
       51cb60d). The other 19 cases pass.
   * - release 1.2
     - frame_timing, failing_verdicts, bit_error_rate, false_lock_block and
       false_lock_sync, with the messages of release 1.3. failing_codewords passes, because
       release 1.2 keeps its lock through failing codewords.

Hand-applied mutants of the misaligned-frame rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each term of the rule was seen failing on a mutant applied by hand to a
scratch copy of the comparator, with the cases played one at a time. The
first two mutants below change the comparator of commit 69cb21c and were
played with all 25 cases. The others change the comparator of commit 51cb60d
and were played with the 24 cases that stood before false_lock_sync and the
lane 0 bursts of frame_timing, and have not been played again since. A mutant
that names no other case passes every other case.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Cases that fail, first message
   * - frame control term removed from ``lane_misaligned``
     - as release 1.3 above, but failing_codewords passes
   * - ``lane_control`` reset to 0 instead of 1, so the frame before a lock
       counts as misaligned
     - frame_timing (``status_lock=0 after 792 of 2358 words that must stay
       locked``, script line 8, the lock at frame 21 with both copies of
       lane 1 hit in lock frames 0 to 2) and false_lock_block (``status_lock=0,
       not 1, after 1 words``, script line 17)
   * - both copies must hold a code, in place of either copy
     - frame_timing (``status_lock=0 after 998 of 1782 words that must stay
       locked``, script line 4, the first lock with one copy of lanes 0 and 2
       hit)
   * - only the no-stuffing code accepted
     - frame_timing (``status_lock=0 after 990 of 2359 words that must stay
       locked``, script line 12, stuffing in frames 40 to 43)
   * - HBR strobe one word early (copies taken from words 3 and 4)
     - frame_timing (``status_lock=0 after 2551 of 5081 words that must stay
       locked``, script line 89, copy 0 of lane 1 hit in every frame)
   * - HBR strobe one word late (copies taken from words 5 and 6)
     - frame_timing (``status_lock=0 after 2550 of 5081 words that must stay
       locked``, script line 89, copy 1 of lane 0 hit in every frame)
   * - UHBR strobe on word 1, and on word 3
     - every case but workload_hbr, codewords_hbr and lanes, which play HBR
       alone (frame_timing: ``status_lock=0 after 8 of 1782 words that must
       stay locked``, script line 4)
   * - bad words counted over compared words only (``lane_last_bad =
       lane_bad && checked_word``, the form of commit 51cb60d)
     - false_lock_sync and frame_timing, with the messages of commit 51cb60d
       above
   * - every word lost to sync counted as a bad word (``lane_last_bad =
       (lane_bad && checked_word) || oos_word``)
     - frame_timing (``status_lock=0 after 989 of 2359 words that must stay
       locked``, script line 12, the lock at frame 37 whose frames lose sync
       through lanes 1 to 3) and failing_verdicts (``status_lock=0 after 991
       of 2953 words that must stay locked``, script line 45)
   * - bad-word term removed from ``lane_misaligned``
     - frame_timing (``status_lock=1, not 0, after 230 words``, script line
       17, lane 1's bad words in frames 57 to 60)
   * - a 32nd bad word in the last word of a frame not counted
     - frame_timing, as for the bad-word term
   * - the comparator of release 1.3 with the frame control term added, so
       that the confirmation stands beside the new rule
     - frame_timing (``status_lock=0 after 1386 of 2358 words that must stay
       locked``, script line 8, the lock at frame 21), failing_codewords (as
       on release 1.3), failing_verdicts (``status_lock=0 after 3557 of 8111
       words that must stay locked``, script line 9) and bit_error_rate
       (``status_lock=0 after 1386 of 2953 words that must stay locked``,
       script line 8)

The two bad-word mutants passed every case until frame_timing gained the lock
at frame 53, because every false timing of the other cases also lacks a frame
control code.

Hand-applied mutants of the miscorrection trigger
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each check of the trigger on a miscorrected verdict was seen failing on a
mutant applied by hand to a scratch copy of the RTL, all twelve runs played
each time.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs that fail, first message
   * - bit 2 term without the compare qualifier
     - none (see below)
   * - bit 2 term without the compare qualifier, and err_trigger not reset
       by the datapath reset
     - skew, the hold in the verdict's cycle (``err_trigger=1 where no
       trigger is listed``)
   * - ``trigger_mask[2]`` stuck at 1 in the term
     - codewords and codewords_hbr (``READ 0x0158 returned 0x00000018,
       expected 0x00000016``)
   * - ``trigger_mask[0]`` in place of ``trigger_mask[2]`` in the term
     - codewords_hbr, link_down (``READ 0x0158 returned 0x00000000, expected
       0x00000001``)
   * - CONTROL bit 10 not written
     - apb_reset (``READ 0x0010 returned 0x00000115, expected 0x00000515``),
       skew (``err_trigger missing for stream line 2187``), link_down
   * - CONTROL bit 10 not read back
     - apb_reset
   * - TRIGGER_MASK reset to 4
     - link_reset and lane_gating (``READ 0x0010 returned 0x00000414,
       expected 0x00000014``)
   * - bit 2 taken from the stage 3 verdicts, a cycle early
     - skew, play 0 (``err_trigger=1 where no trigger is listed``)
   * - verdict counts cleared by every datapath reset, not only with RUN
       clear
     - skew, hold plays (``READ 0x0144 returned 0x00000008, expected
       0x00000009``)
   * - verdicts taken after two whole frames instead of three
     - link_down
   * - verdict counts cleared whenever RUN is clear (``!run`` in place of
       ``rst && !run``)
     - skew, RUN clear with word 0 (``READ 0x0140 returned 0x0000007f,
       expected 0x00000083``)
   * - verdict counts never cleared with RUN
     - skew, RUN clear one word earlier (``READ 0x0140 returned
       0x00000087, expected 0x00000083``)

The last two mutants pass every run of the cases without the two RUN clear
plays.

The compare qualifier of the bit 2 term is not seen by any run, and the RUN
clear with word 0 does not change that. A CONTROL write that clears RUN sets
``run`` low and ``config_restart`` high at the same clk_link edge, so the lock
falls and the datapath reset reaches the comparator at the next edge together.
In the cycle in which word 0 and its miscorrected count are at stage 4,
err_trigger is therefore held in reset. A trace of a scratch copy with this
mutant shows ``locked`` low, the datapath reset high and the count at 1 in
that cycle of the skew run. A datapath hold acts in the same way, and a lock
lost through the deskew takes word 0's verdict only when word 0 is compared. From the RTL, the qualifier would
act only if the deskew were flushed and released again in consecutive cycles
with a frame start, which the lane front ends do not produce, because the
frame starts of each lane come from its own frame counter. The clear of the
comparator's whole-frame flags on a lost lock (``rst || !locked``) also
survives as a hand-applied mutant, and no case was added for it.

Case files
----------

Each run NAME has a folder ``tests/cases/NAME`` written by
``tests/gen_cases.py``. The files are in ``$readmemh`` form, one value per
line, and the first line of each is a comment naming the generator.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - stim_uhbr.hex, stim_hbr.hex
     - one 80-bit ``phy_rx_data`` value per word clock cycle of that rate.
       After the last line the player repeats the last frame (198 lines at
       UHBR, 508 at HBR) for ever, and those lines are clean.
   * - script.hex
     - one 96-bit operation per line, ``{op[7:0], a[23:0], b[31:0],
       c[31:0]}``, run in order
   * - triggers.hex
     - in the skew run only, one 32-bit value per line, the play (STREAM ops
       counted from 0) in bits 31:16 and the stream line in bits 15:0, for
       the words whose error must raise err_trigger

.. list-table:: Script operations
   :header-rows: 1

   * - Op
     - Name
     - Action
   * - 01
     - WRITE
     - APB write of b to a, which must complete without pslverr
   * - 02
     - WRITE_ERR
     - APB write of b to a, which must complete with pslverr
   * - 03
     - READ
     - APB read of a, (data & c) must equal (b & c), no pslverr
   * - 04
     - READ_ERR
     - APB read of a, which must complete with pslverr
   * - 05
     - READ_RANGE
     - APB read of a, b <= data <= c, no pslverr
   * - 06
     - READ_DIFFERENCE
     - APB reads of a and then of b, data of a minus data of b must equal c
   * - 10
     - STREAM
     - start playing the UHBR (a = 0) or HBR (a = 1) file from its first
       line, from the next edge of that word clock
   * - 11
     - WAIT_WORDS
     - wait a cycles of the word clock being played
   * - 12
     - WAIT_LOCK
     - wait until status_lock is high, failing after a word clock cycles
   * - 13
     - WAIT_PCLK
     - wait a pclk cycles
   * - 14
     - WAIT_UNLOCK
     - wait until status_lock is low, failing after a word clock cycles
   * - 15
     - WAIT_LOCK_PHASE
     - wait until status_lock is low and then rises, failing after a word
       clock cycles, and fail unless it rises 0 to c lines after stream line b
       modulo the frame
   * - 16
     - HOLD_LOCK
     - wait a cycles of the word clock being played, and fail if status_lock
       is low at the start or after any of them
   * - 20
     - LINK_RESET
     - hold link_rst_n low for a pclk cycles
   * - 21
     - APB_RESET
     - hold presetn low for a pclk cycles
   * - 22
     - CLOCK_STOP
     - stop the clocks in mask a low (bit 0 clk_uhbr, bit 1 clk_hbr)
   * - 23
     - CLOCK_START
     - restart the clocks in mask a
   * - 24
     - LINK_RESET_QUIET
     - within b word clock cycles, in the first word after an err_trigger
       pulse while locked, pull link_rst_n low for a pclk cycles, and fail if
       err_trigger is high from then until c word clock cycles after the
       release
   * - 30
     - MEASURE_START
     - start counting word clock cycles with status_lock high
   * - 31
     - MEASURE_END
     - print FIGURE checked_mbps (c = 0) or checked_mbps_hbr (c = 1) from
       the snapshot of checked words, for a lanes of b bits
   * - 32
     - TRIGGERS_ON
     - check every err_trigger pulse against triggers.hex from now on
   * - 33
     - TRIGGERS_OFF
     - stop checking, and fail if a listed trigger in between was not seen
   * - FF
     - END
     - the run passes if nothing failed

A trigger line i is presented after word clock edge i and captured at edge
i + 1, counted from 0 at the first edge after STREAM. err_trigger must be high
in the cycle after edge i + 6 and at no other time unless listed. The
repeated last frame raises no trigger.

A lane needs two sightings of the pattern a frame apart, so a bit of
status_aligned that falls must stay low for at least one frame of the played
rate, less 8 words for the pipeline. The testbench checks this in every run.
Each run clears RUN while the stream goes on, so every active lane realigns
on a stream that it was already aligned to.

The testbench toggles clk_uhbr with a 1.0 ns period, clk_hbr with 1.2345 ns,
and pclk and scan_clk with 10 ns, holds test_mode, scan_en and scan_in low,
and starts with link_rst_n and presetn low for 10 pclk cycles.
