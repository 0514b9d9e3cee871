CERREDO-DPRX units
==================

This document gives the signals between the units of ``cerredo_dprx`` and
when each is valid. The top level (``rtl/cerredo_dprx.sv``) connects them.
Stage k means the cycle after the k-th clk_link edge of a word's path, as in
the pipeline table of the specification: stage 0 is the input register,
stage 1 the aligned word, stage 2 the deskew output, stage 3 the
expected-select register and stage 4 the compare register.

Every link unit resets synchronously on ``rst`` (active high). Map index m is
2 x lane + interleave.

Clocks and resets
-----------------

``dprx_clocks`` holds the rate mux (``u_rate_mux``), the clk_link test mux
(``u_link_mux``), the pclk test mux (``u_apb_mux``) and the reset
synchronizers of both domains. Clock cells sit behind wrappers:
``dprx_clock_gate`` (ICG cell, ports clk_in, enable, test_enable, clk_out),
``dprx_clock_or`` (OR2 cell) and ``dprx_clock_select`` (AO22 cell with an
inverter for the select). Each wrapper instance of a kit cell is named
``u_cell``. Two-flop synchronizers use ``dprx_sync`` and reset synchronizers
``dprx_reset_sync``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - select_uhbr
     - rate select from the APB domain, a flop output
   * - uhbr_on, hbr_on
     - leg enable flops, each in its own word clock's domain
   * - link_rst_n_sync
     - link reset, released two clk_link edges after the named leg opens;
       follows link_rst_n in test_mode
   * - apb_rst_n_sync
     - APB reset on the pclk root; follows presetn in test_mode

``dprx_link_reset`` synchronizes hold_request, returns hold_ack (the
synchronized hold as a level), and drives ``datapath_rst``. That reset is
high while link_rst_n_sync is low, while the hold is seen, and for four
cycles after either ends, and also for four cycles after a config_restart
pulse. The datapath takes ``pipeline_rst``, which is datapath_rst or the link
reset itself, so that it is also in reset at the first clk_link edge after a
link reset. ``rate_uhbr`` is uhbr_on sampled on clk_link.

APB and link registers
----------------------

The APB side (``dprx_apb``) and the link side (``dprx_link_regs``) talk
through a four-phase handshake. The APB side raises ``req`` with
``req_write``, ``req_addr`` (paddr bits 9:2) and ``req_wdata`` held stable,
and lowers it once ``ack`` is seen or at its timeout. The link side
synchronizes req, performs the access, raises ``ack`` with ``ack_rdata`` and
``ack_error`` held stable, and lowers ack once req is low. A new request
waits until ack is low.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - run, pattern, scramble, map_enable, trigger_mask, table_length
     - CONTROL and TABLE_LENGTH fields
   * - lane_active
     - mask of the active lanes, a flop output that changes one edge after
       the CONTROL write, together with the datapath reset that the write
       starts
   * - config_restart
     - pulse when a CONTROL write changes LANES, PATTERN or SCRAMBLE or
       clears RUN
   * - table_write, table_addr, table_wdata
     - pulse that writes one table entry, only while RUN is clear
   * - snapshot, clear_counters
     - COMMAND pulses
   * - counter_index, counter_value
     - snapshot read port; index is (address - 0x100) / 4, from 0 to 22
   * - map_command[m], map_clear, map_word
     - pulse that starts a read (map_clear low) or a clear (high) on engine
       m; CLEAR_ALL pulses all eight
   * - map_done[m], map_rdata[m]
     - pulse when engine m has finished, with the word read
   * - lane_clock_enable, map_clock_enable
     - gate enables, flop outputs: the LANES field's mask from the edge of
       the write, or datapath_rst; map_enable, a pending map command, or
       datapath_rst

Lane front end
--------------

``dprx_lane_frontend`` registers ``phy_word`` at edge 0 with no logic in
front of the register. At stage 1 it gives ``word`` (20 bits at UHBR; at HBR
bits 9:0, with bits 19:10 zero) and ``frame_start``, high on word 0 of a
frame while ``aligned`` is high. A pulse on its own bit of the comparator's
``realign`` makes an aligned front end drop its alignment at its next
expected pattern word. A ``search_restart`` pulse from the deskew makes it
drop its alignment at the next edge and search from the next word, as after
a reset.

Deskew and frame timing
-----------------------

``dprx_deskew`` takes stage 1 and gives ``out_word`` and
``out_frame_start`` at stage 2. out_frame_start is high when word 0 of a
frame is at the output of every active lane. ``search_restart`` is a pulse,
a flop output, to every front end at the search timeout of the
specification.

``dprx_frame_timing`` gives, at stage 2, ``word_index`` (the position of the
word at the deskew output in its frame), ``frame_valid`` (deskewed and the
frame counter in step with a deskewed frame start, from that start on) and
``stuff`` (the stuffing flag of the current frame, valid from word_index 6
to the end of the frame).

Regenerator
-----------

``dprx_regenerator`` runs on its own frame counter, at most eight words ahead
of stage 2, and gives at stage 3 the expected stream for the word at stage 3.

.. list-table::
   :header-rows: 1

   * - Signal
     - UHBR
     - HBR
   * - expected_raw
     - the 20 raw bits
     - code group in bits 9:0
   * - payload_mask
     - bit j high where raw bit j carries payload
     - bit 0 high on a data symbol
   * - expected_payload
     - unscrambled payload bit at raw position j
     - unscrambled payload byte in bits 7:0
   * - keystream
     - keystream bit applied at raw position j, zero elsewhere
     - keystream byte in bits 7:0
   * - in_step
     - high from the second deskewed frame start while RUN and frame_valid
       are high
     - same

Symbol decode
-------------

``dprx_symbol_decode`` gives at stage 4 ``decoded_payload`` (UHBR: raw
XOR keystream on payload bits, zero elsewhere; HBR: the decoded data byte
XOR the keystream byte) and ``code_error`` (HBR only: an invalid code group
or a disparity error on any symbol but parity).

Reed-Solomon decoder
--------------------

``dprx_rs_decoder`` takes stage 2 words. For codeword c of a frame, its
result for both interleaves is given with ``result_valid`` high in the cycle
in which word 0 of frame c+3 is at stage 2. A result is only given when
frame_valid stayed high from the start of frame c to that cycle. Outputs per
interleave i: ``verdict[i]`` (0 clean, 1 corrected, 2 gave up), ``count[i]``
(located errors), ``position0[i]`` and ``position1[i]`` (located positions
in increasing order), ``value0[i]`` and ``value1[i]``.

Comparator
----------

``dprx_comparator`` registers the stage 2 words beside the regenerator's
stage 3 outputs and compares at stage 4. It owns the lock and sync state, the
per-codeword actual-error records, the verdicts, the trigger and every count
increment. trigger_mask is three bits wide, from ``dprx_link_regs`` (CONTROL
bits 10:8), and the trigger's third source is the stage 4 miscorrected count,
nonzero under the word's compare.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - locked, in_sync
     - status, as in the specification
   * - realign[n]
     - pulse, a flop output, in the cycle after word 0 at stage 4 ends the
       fourth misaligned frame of lane n in a row
   * - err_trigger
     - the output register, stage 5
   * - map_stream
     - the maps are being updated (locked and map_enable)
   * - map_update[m], map_position[m], map_actual[m], map_codeword_start[m]
     - one update per compared symbol of that lane and interleave, with its
       position, whether it is wrong, and whether it is position 0
   * - correction_load[m], correction_count[m], correction_position0[m],
       correction_position1[m]
     - at a verdict of corrected on a compared codeword: the positions to
       add to the correction counts during the frame after the verdict
   * - bit_error_count, symbol_error_count, code_error_event,
       payload_error_count
     - per lane increments for one compared word
   * - corrected_count, miscorrected_count, uncorrectable_count
     - codewords counted in this cycle, 0 to 8
   * - oos_word, checked_word
     - one word out of sync, one word compared

Map engine and counters
-----------------------

``dprx_map_engine`` wraps one map macro (``dprx_map_ram``) and performs the
read-modify-write, the held corrections and the APB read and clear. A
datapath hold lets the updates in flight finish, and a link reset drops them.
``dprx_counters`` holds every count, the snapshot registers and the read
port. ``dprx_status`` registers the status outputs.

SRAM wrappers
-------------

``dprx_table_ram`` wraps fakeram_256x128 and ``dprx_map_ram`` wraps
fakeregfile_128x64. The simulation models of both macros are the project's
own, in ``rtl/models``, and are used only for simulation.
