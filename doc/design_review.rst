Design review
=============

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan. Each finding below was shown with a
failing case, and the plan was changed where a fix is given. A second round of
cases, read from the same plan, follows as S1 to S6. The last column names the
test or run that covers each fix. Runs are those of the top-level testbench
(see the verification plan) unless another check is named.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The rate mux selector flops were reset from the link synchronizer,
       which is clocked by the mux output. With both legs closed at reset,
       clk_link never starts and the block never leaves reset.
     - high
     - Each leg has its own reset synchronizer on its own word clock. Reset
       closes both legs, the named leg opens on release, and the link
       synchronizer releases two clk_link edges later.
     - link_reset run; four-state reset simulation
   * - R2
     - After a rate switch with both clocks running, 0 to 2 words were taken
       at the wrong width, depending on the phase of three clocks, so counts
       varied from run to run.
     - high
     - A rate write holds the datapath in reset across the switch (counters,
       maps and registers kept), the datapath takes its rate from the newly
       opened leg, and counting runs only while locked.
     - rate_switch run; rate-switch netlist simulation
   * - R3
     - Every map macro reads and writes in every cycle at UHBR, so an APB read
       or clear had no free cycle, and with the map gate closed it never
       completed.
     - high
     - Reads are captured from the read-modify-write as the stream passes the
       word, or read directly when idle with the gate held open by a
       registered request. A clear zeroes the add stage over one codeword.
       Long waits end in pslverr.
     - maps run
   * - R4
     - D28.5 with one bit flipped reads as K28.5. Counting payload by received
       class slipped the pattern pointer, and every later symbol was wrong.
     - high
     - Every symbol is classed by its frame position. Stuffing is announced in
       the frame control, voted over copies whose codes are at least three
       bits apart. A control code in a payload position is a symbol error.
     - lanes run (one and two lanes at HBR)
   * - R5
     - A three-error codeword whose degree-2 locator has one root in range
       wrote a correction that the decoder never made.
     - high
     - Located positions and values are held until the verdict and are added
       only for corrected codewords, three frames later.
     - codewords run, maps compared with the model
   * - R6
     - The trigger path left out the classification register and the table
       read, nine stages against eight. Decoder verdicts were 200 cycles late.
     - high
     - Classification is positional, the table is fetched ahead, and the
       trigger uses compare errors and a third actual symbol error, both
       known at the compare stage. err_trigger rises five edges after the
       last lane's input register.
     - skew run, trigger latency check at the largest skew
   * - R7
     - The clock path in LVT came to about 411 ps of insertion against
       350 ps.
     - high
     - Every clock-path cell is SLVT, the gates are sized as branch drivers,
       and a trial tree must show 320 ps or less.
     - clock skew and insertion script on every run from the first tree
   * - R8
     - With decoders ahead of deskew, corrections and actual errors reached a
       map up to 10 cycles apart on one lane and in step on another.
     - medium
     - The decoders take symbols at the deskew output, with a fixed latency.
     - codewords run (zero skew) and skew run (largest skew), errors on
       every lane
   * - R9
     - The platform's dont-use list bars scan flops, clock gates and the HB
       delay cells, and overwrites a design's own list.
     - medium
     - DONT_USE_CELLS is set on make's command line without them.
     - CI floorplan and scan check
   * - R10
     - A placement blockage leaves rows, so rails and via stacks crossed the
       PLL keep-out.
     - medium
     - Rows are cut inside the keep-out before the grid is built, and the
       grid treats it as an obstruction on M1 to M5.
     - CI floorplan check (no M1 to M5 shape inside the keep-out)
   * - R11
     - Four map macros with 10 um channels need 164.4 um against a core about
       150 um tall.
     - medium
     - Macros abut within each column, channels only on the pin side,
       columns against the south edge, trigger pins at the free north end.
     - CI floorplan check; layout picture
   * - R12
     - Sign-off holds port registers within about 50 ps of their mean at
       UHBR, and the 80 ps skew budget allows 72 ps.
     - medium
     - Port registers stay within 25 ps of their mean at SS and FF, with the
       trigger and status registers on a branch matched to the input
       registers.
     - clock skew script, port-register window
   * - R13
     - Setting DESKEW_DEPTH by cell count moves the tolerated skew after the
       tests are written.
     - not adopted
     - The requirements set the depth from the first synthesis. The
       specification, model and bench derive the skew from DESKEW_DEPTH.
     - skew run at the depth's limit
   * - R14
     - The IR drop limit is shared between levels.
     - not adopted
     - The block is the only level, so the 3% is its own, measured from its
       M8 and M9 pins.
     - signoff ir check
   * - S1
     - One or two active lanes: a vote across lanes cannot outvote a single
       flipped D28.5, and two lanes tie. The vote also sat before deskew,
       where lanes are up to 16 words apart.
     - high
     - Classification is positional and needs no vote. The only vote, on the
       stuffing flag, runs after deskew over two copies per lane of codes
       that one bit error cannot exchange.
     - lanes run (one and two lanes at HBR)
   * - S2
     - At UHBR 132-bit blocks are not whole words or symbols, so one class per
       symbol could not count payload.
     - high
     - The codeword length at UHBR is 198 symbols, so a frame holds exactly
       30 blocks. Header positions follow from the word's place in the frame
       and the pointer counts payload in bits.
     - every UHBR run
   * - S3
     - In test_mode both trees carry scan_clk but are not balanced. With
       scan_en at 1 in every timed mode, capture hold between them was never
       checked.
     - high
     - The shift mode holds only test_mode and leaves scan_en free, so shift
       and capture paths between the two trees are timed as one clock.
     - shift mode timing at SS, TT and FF. After the tree it showed the case
       (APB to link capture hold, -139.6 ps). Hold buffers alone pushed the
       same paths past their functional 1 ns crossing bound (run 12, first
       attempt), so the ECO now delays the apb tree behind its test mux to the
       link tree's mean arrival and repairs the rest within that bound
   * - S4
     - A stopped word clock leaves its leg enable set, so the other leg never
       opens, and link_rst_n could not clear it.
     - high
     - The leg enable flops clear asynchronously from their leg's reset, and
       a stopped word clock rests low. They are off the scan chains.
     - link_reset run
   * - S5
     - A clear during traffic zeroed the whole word again on its second visit
       (position w + 128) and erased the count of position w.
     - medium
     - Only the first visit of each word in the clearing codeword starts from
       zero.
     - maps run
   * - S6
     - Flops behind a closed lane or map gate saw no edge during their
       synchronous reset and kept stale alignment.
     - medium
     - Every gate is held open while its branch is in reset, and the datapath
       reset lasts at least four clk_link edges.
     - lane_gating run

Trigger on a miscorrected verdict
---------------------------------

Mask bit 2, a trigger on a miscorrected verdict, changes the trigger path of
R6. Its plan and its RTL were reviewed the same way. Cases were worked
through the comparator cycle by cycle: the verdict taken as word 0 of frame
c+3 leaves deskew, the verdict count at the compare stage beside that word,
and err_trigger one edge later, against holds, RUN clears and lost locks
landing on each cycle around word 0. The bit 2 term uses the same compare
qualifier and output register as bits 0 and 1, so it rises at the same edge,
and the bench measured it at the largest skew. One fault was shown.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The plan names a lock lost in word 0 of frame c+3 as a case where
       MISCORRECTED counts and no trigger fires. With the pattern of lane 3
       broken in frames 36 to 39 of the skew stream, the lane and the lock
       are lost with word 0 of frame 39, and the miscorrected verdict of frame
       36 is not counted (``READ 0x0144 returned 0x00000015, expected
       0x00000016``, the expectation following the plan). Lane 3 leads
       the latest lane by one word, so the lost deskew removes the frame start
       of word 0, and no verdict is taken.
     - low
     - The specification states that a lock lost through the deskew takes
       the verdict only when word 0 is compared, so count and trigger agree.
       The count without a trigger is left to a datapath hold and to a RUN
       clear. The RTL is unchanged.
     - skew run, sixth play (lock lost with word 0 of frame 39)

Frame timing rule
-----------------

The rule by which a lane leaves a frame timing (see the specification, Lock
and sync) changes the alignment rules of R4 and was reviewed the same way,
from the requirements, the specification and the RTL, with streams built from
the specification and played through the link datapath of the RTL. A lane
leaves a timing after four misaligned frames in a row, and a frame is
misaligned for a lane when 32 of its words are bad for that lane or when
neither of the lane's frame control copies holds a frame control code. The
cases below were found against this rule and against the forms that came
before it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A one-entry table that carries the alignment word at every UHBR
       block start compares mostly right at every block start, 3 to 4 bad
       words a frame, so a lock there was never misaligned and the block
       counted thousands of bit errors on a clean link.
     - high
     - A frame without a frame control code of a lane is a misaligned frame
       of that lane. At a block start the copies hold table bits that carry
       no code, so the lane leaves after four frames.
     - false_lock_block case (false_lock run)
   * - F2
     - A lane that had to confirm its timing with a verdict in which both of
       its codewords decode left the transmitter's own timing whenever its
       codewords failed from the start of a lock. PRBS7 with three symbol
       errors in one codeword of every frame relocked every 11 frames and
       counted 20 uncorrectable codewords in 47 frames, where 42 failed.
     - high
     - Codeword verdicts no longer move the alignment. A lane leaves a
       timing only on misaligned frames.
     - failing_codewords, failing_verdicts and bit_error_rate cases (lanes_hold
       run); frame_timing case (lanes run)
   * - F3
     - A false timing whose payload carries the pattern and a frame control
       code, and whose following words compare so badly that sync is lost
       within the first 20 words of every frame, counted only the 16
       compared bad words and kept the lock (492 of 1,000 restarts).
     - high
     - A lane's bad words are counted over every locked word, compared or
       lost to sync. A true link whose bursts reach 32 bad words of one lane
       in four frames in a row now drops that lane, and the specification
       says so.
     - false_lock_sync case (false_lock run); frame_timing case (lanes run),
       40-word and 20-word bursts
   * - F4
     - A stream that shows the pattern and a frame control code at a shifted
       timing and compares mostly right there (the block-start table with
       10'h155 two words after each copy of the pattern) keeps that timing.
       A table that makes the frame repeat within it is the same at both
       timings.
     - low
     - None is possible without a feature that the block does not have. The
       specification names such streams.
     - none
   * - F5
     - The specification said that a false timing's frame control copies are
       payload and hold the same bits in every frame. They can also be
       parity, block headers or alignment symbols, and after word 17 they
       move with the stuffing of the frame.
     - low
     - The specification says that the copies are other symbols of the
       transmitted frame.
     - none
