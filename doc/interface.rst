Assabet-NCC interface
=====================

Assabet-NCC takes frames of 12-bit pixels on an AXI4-Stream port, scores every position of the frame by the normalized correlation of a disk template with its 15 x 15 surroundings, and sends the local maxima that pass a threshold as 64-bit peak records on a second AXI4-Stream port. Software configures it over a daisy-chained register ring. This document specifies what is seen at the ports and in the registers, exactly enough to verify the block from it. It covers release 1.1, revision 1.2, release 2.0, revision 2.1 and release 3.0. Revision 1.2 changes the threshold rule of section "Peaks" and the value of the ID register, release 2.0 has revision 1.2's function, and revision 2.1 adds the LOSS bit of the end-of-frame record (section "Records") and changes the ID register again. Release 3.0, the 180 MHz grade, has revision 2.1's function and ID, with a register slice at the peak port (section "Records"). Release 3.1 adds the one-lane derivative, the same block built with one pixel lane. It has release 3.0's function, ports and registers, and differs only in the acceptance pattern of the pixel port (section "Frames and pixels") and in its ID. Release 3.2 rebuilds both parts with their ports, registers and IDs unchanged.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - core_clk
     - in
     -
     - Core clock, 160 MHz (6.25 ns) in function and memory BIST, 25 MHz in scan shift
   * - core_rst_n
     - in
     -
     - Core reset, active low, asserted asynchronously
   * - pix_tdata[31:0]
     - in
     - core_clk
     - Two pixels a beat: the left pixel in [11:0], the right pixel in [27:16]; other bits are ignored
   * - pix_tvalid
     - in
     - core_clk
     - Beat valid
   * - pix_tready
     - out
     - core_clk
     - Beat accepted when high together with pix_tvalid; driven from a flip-flop
   * - pix_tuser
     - in
     - core_clk
     - Start of frame, on the first beat of a frame
   * - pix_tlast
     - in
     - core_clk
     - End of line, on the last beat of each row
   * - peak_tdata[63:0]
     - out
     - core_clk
     - Peak record or end-of-frame record; driven from flip-flops
   * - peak_tvalid
     - out
     - core_clk
     - Record valid; driven from a flip-flop
   * - peak_tready
     - in
     - core_clk
     - Record taken when high together with peak_tvalid
   * - peak_tlast
     - out
     - core_clk
     - High on end-of-frame records; driven from a flip-flop
   * - ring_clk
     - in
     -
     - Register ring clock, 20 MHz (50 ns), asynchronous to core_clk
   * - ring_rst_n
     - in
     -
     - Ring reset, active low, asserted asynchronously
   * - ring_in_valid
     - in
     - ring_clk
     - Ring byte valid
   * - ring_in_data[7:0]
     - in
     - ring_clk
     - Ring byte
   * - ring_out_valid
     - out
     - ring_clk
     - Forwarded ring byte valid; driven from a flip-flop
   * - ring_out_data[7:0]
     - out
     - ring_clk
     - Forwarded ring byte; driven from flip-flops
   * - test_mode
     - in
     -
     - Test mode: 0 in function and BIST
   * - scan_en
     - in
     - core_clk
     - Scan shift enable: 0 in function and BIST
   * - scan_in[15:0]
     - in
     - core_clk
     - Scan chain inputs
   * - scan_out[15:0]
     - out
     - core_clk
     - Scan chain outputs; 0 outside test mode before scan insertion

Frames and pixels
-----------------

A frame is W x H pixels in raster order, where W is even, from 32 to 512, and H is from 17 to 1024, both taken from the configuration bank that the frame uses. A row is W/2 beats. The pixel at column x and row y is p(x, y), with column 0 on the left and row 0 at the top. Beat number b of a row (from 0) carries columns 2b (bits [11:0]) and 2b + 1 (bits [27:16]).

The block counts beats and rows itself. A frame starts with an accepted beat whose pix_tuser is 1 while no frame is in progress, and ends with its (W/2 x H)th accepted beat. Beats accepted while no frame is in progress and whose pix_tuser is 0 are discarded. pix_tlast is not needed to delimit rows. It is compared with the count, and a frame in which pix_tlast was 1 on a beat that is not the last of its row, or 0 on the last beat of a row, has its line error flag set. A beat with pix_tuser = 1 inside a frame is taken as an ordinary pixel beat of that frame, and the frame's frame error flag is set. Both flags appear in the frame's end-of-frame record and as sticky bits of STATUS.

pix_tready is low while core_rst_n is low, after a core reset until the configuration has been loaded (see Resets), and from a BIST request until BIST ends or the request is refused (see Memory BIST). At all other times it is high, and the pixel port never waits on the peak port. At full rate a 512 x 64 frame takes 16,384 cycles, and frames may follow each other with no idle cycle.

The one-lane derivative scores one column a cycle, so its pixel port accepts at most one beat every two cycles. Beats keep their width and packing. pix_tready is also low in the cycle after each cycle in which a beat is accepted, and at all other times follows the rules above. A source that holds pix_tvalid high therefore has a beat accepted in every second cycle, and a beat that is not accepted in the cycle in which pix_tready is high waits for the next cycle with pix_tready high. At full rate a 512 x 64 frame takes 32,768 cycles in the derivative, and the port sustains one pixel a cycle.

Scores
------

The configuration gives a template of 15 rows j = 0 to 14, each with an enable e_j and a half-width w_j from 0 to 7. Row j of the template lies on frame row y - 7 + j for a position (x, y). Every quantity below is an exact integer.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Quantity
     - Definition
     - Range
   * - disk sum S
     - sum over enabled rows j of p(x + i, y - 7 + j) for -w_j <= i <= w_j
     - 0 to 225 x 4095
   * - box sum B1
     - sum of p over the 15 x 15 box, -7 <= i, k <= 7
     - 0 to 225 x 4095
   * - box square sum B2
     - sum of p squared over the same box
     - 0 to 225 x 4095^2
   * - mean-removed sum D
     - S - floor((a x B1 + 2^15) / 2^16), a = AREA_RATIO
     - 21 bits signed
   * - variance V
     - 225 x B2 - B1^2
     - 0 to 2^40 - 1
   * - quotient q
     - 65535 if D^2 >= V, else floor(D^2 x 2^16 / V)
     - 0 to 65535
   * - magnitude m
     - min(32767, floor(g x q / 2^10)), g = GAIN
     - 0 to 32767
   * - score s
     - 0 if V <= VAR_FLOOR; otherwise m if D > 0, -m if D < 0, 0 if D = 0
     - 16 bits signed

Software sets AREA_RATIO to N_d x 2^16 / 225 rounded, where N_d is the number of template pixels, the sum of 2 w_j + 1 over the enabled rows, so that D has zero mean over a flat box. The full template of 225 pixels would need 65,536 and takes 65,535. A disk of radius r enables the rows with abs(j - 7) <= r, each with the half-width floor(sqrt(r^2 - (j - 7)^2)), which gives 49 pixels at radius 4 and 149 at radius 7. A position is scored when 7 <= x <= W - 8 and 7 <= y <= H - 8, that is when its whole box lies in the frame. Other positions have no score.

Peaks
-----

A scored position (x, y) with 8 <= x <= W - 9 and 8 <= y <= H - 9 is a peak when its score s(x, y) passes THRESHOLD, is greater than each of s(x - 1, y - 1), s(x, y - 1), s(x + 1, y - 1) and s(x - 1, y), and is greater than or equal to each of s(x + 1, y), s(x - 1, y + 1), s(x, y + 1) and s(x + 1, y + 1). In revision 1.2 and release 2.0 the score passes when it is greater than or equal to THRESHOLD, and in release 1.1 only when it is greater than THRESHOLD. The score and THRESHOLD are compared as signed values. Two neighbours can never both be peaks.

Each peak gets a parabolic subpixel offset in x and in y, in units of 1/64 pixel:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Offset
     - Definition, with c = s(x, y) and division truncated toward zero
   * - dx
     - (s(x + 1, y) - s(x - 1, y)) x 64 / (2 x (2c - s(x - 1, y) - s(x + 1, y)))
   * - dy
     - (s(x, y + 1) - s(x, y - 1)) x 64 / (2 x (2c - s(x, y - 1) - s(x, y + 1)))

The peak rules keep both denominators positive and both offsets within -32 to 32. On a plateau of equal scores only the top-left position can be a peak, and a field of zeros gives no peak whatever the threshold.

THRESHOLD resets to +32767 (0x7FFF), which is also the value at which scores saturate. In release 1.1 no score can exceed it, so the reset value means that no peak is reported. In revision 1.2 and release 2.0 a position whose score is +32767 and which meets the neighbour rules is a peak even at the reset THRESHOLD, and no value of THRESHOLD excludes every score. To report no peaks in revision 1.2 or release 2.0, set GAIN to 0, which makes every score 0. End-of-frame records are still sent.

At the reset values the template is empty (TEMPLATE_LO and TEMPLATE_HI are 0) and AREA_RATIO is 0, so D and every score are 0, and no revision reports a peak. If you load a template but leave THRESHOLD at its reset value, revision 1.2 and release 2.0 send a record for each saturated position that meets the neighbour rules, and release 1.1 sends none. Note that a score saturates only at a high GAIN or a mismatched AREA_RATIO. With AREA_RATIO set for the template as in section "Scores", D squared stays within about N_d x (225 - N_d) / 225^2 times V, at most about V/4, so q stays at or below about 16,384 and no score saturates unless GAIN is above about 0x0800 (2.0). An AREA_RATIO that does not match the template (0 with a template loaded, for example, where D = S) lets scores saturate at any GAIN.

Records
-------

Peaks leave in raster order of (y, x). A frame's records are followed by exactly one end-of-frame record, unless the frame was merged (see the peak FIFO below).

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Record
     - Bits
     - Field
   * - peak, peak_tlast = 0
     - [63:48]
     - frame number
   * -
     - [47:32]
     - x x 64 + dx, unsigned Q10.6
   * -
     - [31:16]
     - y x 64 + dy, unsigned Q10.6
   * -
     - [15:0]
     - score s(x, y)
   * - end of frame, peak_tlast = 1
     - [63:48]
     - frame number (the latest, after a merge)
   * -
     - [47:32]
     - peaks of the frame that entered the FIFO (summed over merged frames, saturating at 65535)
   * -
     - [31:16]
     - peaks of the frame that were dropped (summed, saturating at 65535)
   * -
     - [15:8]
     - number of frames in this record: 1, or more after a merge (saturating at 255)
   * -
     - [7:3]
     - 0
   * -
     - [2]
     - LOSS (revision 2.1): 1 when bits [31:16] are not 0 or bits [15:8] are greater than 1, so that every merged record has LOSS = 1; 0 in earlier releases
   * -
     - [1]
     - frame error: a start of frame inside the frame (ORed over merged frames)
   * -
     - [0]
     - line error: pix_tlast did not match the row length (ORed over merged frames)

The first frame after a core reset is frame 0, and each later frame adds one, modulo 2^16.

The peak FIFO has 16 entries, one of which is kept for end-of-frame records. A peak enters the FIFO when fewer than 15 entries are in use, and is otherwise dropped and counted. An end-of-frame record enters when fewer than 16 entries are in use. Entries are counted at the start of a cycle, and an entry whose record peak_tready takes is free again two cycles later. With the FIFO otherwise empty and peak_tready high, the end-of-frame record is taken at the 59th rising edge of core_clk after the edge that accepts the frame's last beat (the 60th at one lane). When all 16 are in use, the newest entry is always an end-of-frame record, and the new end-of-frame record is merged into it: the frame number becomes the new one, the counts add and the flags are ORed. The record at the output of the FIFO (peak_tvalid high) never changes before peak_tready takes it. peak_tdata and peak_tlast are stable while peak_tvalid is high and peak_tready is low, as AXI4-Stream requires.

The last four entries of the FIFO form a register slice at the peak port: a port register that drives peak_tdata, peak_tvalid and peak_tlast, and three skid entries behind it. peak_tready goes only to the port register and to the control of the slice. A record can be taken in every cycle while peak_tready stays high, peak_tvalid never waits for peak_tready, and the latency, the entry count above, the drops and the merges are unchanged. peak_tlast is 0 while peak_tvalid is low.

Register ring
-------------

The ring carries packets of six bytes, one byte a ring_clk cycle with ring_in_valid high on all six. A cycle with ring_in_valid low between bytes of a packet aborts it, and the next valid byte is taken as a header. The block forwards every byte to ring_out one ring_clk cycle after it arrives, changed only as below, and ring_out_valid is the delayed ring_in_valid.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - 0
     - header: [7] W (1 write, 0 read), [6] R (response, set by the node that served the packet), [5] reserved, passed unchanged, [4:0] hop count
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first

A packet whose R is 1 passes unchanged. A packet with R = 0 and a hop count other than 0 is forwarded with the hop count one lower. A packet with R = 0 and hop count 0 is served by this block and forwarded with R = 1. A read replaces the data bytes with the register's value, sampled in the cycle in which byte 1 arrives. A write leaves the data bytes unchanged and takes effect in the ring_clk cycle after byte 5 arrives. A read of an unmapped address returns 0, and a write to an unmapped address or a read-only register has no effect. Packets may follow each other with no idle cycle.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 14 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4E43_0100 (release 1.1), 0x4E43_0101 (revision 1.2 and release 2.0), 0x4E43_0102 (revision 2.1, release 3.0 and the two-lane block of release 3.1), 0x4E43_1102 (one-lane derivative of release 3.1)
     - block identifier and revision
   * - 0x01
     - CONTROL
     - WO
     - reads 0
     - [0] COMMIT, [1] BIST_START, [2] CLEAR_FLAGS; each acts when written as 1
   * - 0x02
     - STATUS
     - RO
     - see below
     - state and sticky flags
   * - 0x03
     - BIST_FAIL_MAP
     - RO
     - 0
     - [19:0] one bit a macro that failed the last BIST: [14:0] LB1 to LB15, [17:15] CS1 to CS3, [19:18] SR1 and SR2
   * - 0x10
     - FRAME_SIZE
     - RW
     - 0x0200_0200
     - [9:0] W, [26:16] H
   * - 0x11
     - TEMPLATE_LO
     - RW
     - 0
     - template rows 0 to 7, four bits a row from bit 0 up: [3] e_j, [2:0] w_j
   * - 0x12
     - TEMPLATE_HI
     - RW
     - 0
     - template rows 8 to 14, the same layout from bit 0 up
   * - 0x13
     - AREA_RATIO
     - RW
     - 0
     - [15:0] a, unsigned Q0.16
   * - 0x14
     - GAIN
     - RW
     - 0x0000_0400
     - [15:0] g, unsigned
   * - 0x15
     - VAR_FLOOR
     - RW
     - 0
     - [31:0] variance floor, unsigned
   * - 0x16
     - THRESHOLD
     - RW
     - 0x0000_7FFF
     - [15:0] peak threshold, signed

Bits that no field uses read as 0 in every register. Values outside the stated ranges (W odd or outside 32 to 512, H outside 17 to 1024) give undefined scores and records, but never stop the pixel port.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Name
     - Meaning
   * - 0
     - COMMIT_READY
     - a COMMIT would be accepted now
   * - 1
     - CORE_READY
     - the core is out of reset and has its configuration
   * - 2
     - FRAME_ACTIVE
     - a frame has started and its last beat has not been accepted
   * - 3
     - BIST_RUNNING
     - BIST is running
   * - 4
     - BIST_DONE
     - the last BIST has finished (cleared by a BIST start)
   * - 5
     - BIST_FAIL
     - the last BIST found a fault (BIST_FAIL_MAP is not 0)
   * - 6
     - BIST_REFUSED
     - sticky: a BIST start was refused
   * - 7
     - COMMIT_REFUSED
     - sticky: a COMMIT was refused
   * - 8
     - LINE_ERROR
     - sticky: a frame had a line error
   * - 9
     - FRAME_ERROR
     - sticky: a frame had a frame error

Status bits 0 to 5 and 8 to 9 depend on the core clock domain and follow it within three ring_clk cycles. CLEAR_FLAGS clears bits 6 to 9. A flag that is set in the same ring_clk cycle as a CLEAR_FLAGS stays set.

Configuration banks
-------------------

FRAME_SIZE to THRESHOLD are the shadow registers, which software may write at any time without effect on any frame. A COMMIT copies them into the committed set of the ring domain and transfers that set into the core's free bank, where it waits. The next frame that starts after the transfer has landed uses the new bank, and every later frame uses it until another bank is committed and taken. Each beat carries the number of the bank that its frame uses through the whole pipeline, so a frame's tail is never scored or stamped with the next frame's settings.

The core has two banks: the one that the latest frame took (live), and the other. The other bank is free when it holds no committed set waiting for a frame and no beat of an earlier frame that used it is still anywhere in the pipeline, up to and including its end-of-frame record entering the peak FIFO. COMMIT_READY is 1 when the core is ready, the other bank is free and no transfer is in flight. A COMMIT while COMMIT_READY is 0 is refused: nothing is copied or transferred, and COMMIT_REFUSED is set. A committed set therefore never changes between its commit and the end of the last frame that used it. A transfer takes at most 4 ring_clk cycles plus 4 core_clk cycles from the write of COMMIT.

A frame whose first beat is accepted in the same core_clk cycle in which a transfer lands, or earlier, uses the bank that was live before. Writing COMMIT and any other register in one packet is not possible, and the order of packets is the order of their effects.

Memory BIST
-----------

BIST_START requests a March C- test, with solid and checkerboard data, of both ports of all 20 SRAMs at once. The start is decided in the core clock domain in two steps. First the pixel port stops accepting beats. In the next decision the test starts only if no frame is in progress, no beat was accepted in the cycle before pix_tready fell, and no beat of any frame remains anywhere in the pipeline. Otherwise the start is refused, BIST_REFUSED is set, BIST_DONE and BIST_FAIL keep their values, and the pixel port accepts beats again. A refusal therefore never loses a beat. pix_tready falls at most 1 ring_clk cycle plus 8 core_clk cycles after byte 5 of the write of BIST_START arrives. A refused start keeps pix_tready low for 3 core_clk cycles, or for 4 at one lane when the low cycle after an accepted beat adjoins them. At one lane, a beat discarded outside a frame in the last two cycles before the port stops may or may not refuse the start. While BIST runs, BIST_RUNNING is 1 and pix_tready is 0. BIST takes at most 4,000 core_clk cycles. At its end BIST_DONE is set, BIST_FAIL_MAP shows each macro whose read data ever differed from the expected value, and the pixel port accepts beats again. A BIST_START while BIST runs is ignored. A BIST_START written while core_rst_n is low, or up to 4 ring_clk cycles after it rises, may be ignored. One that reaches the core during the configuration load is decided as usual, and pix_tready then stays low until both have ended.

The SRAM contents after BIST are undefined. The first frame after BIST is scored exactly as any other frame, because the column sums are rebuilt from each frame's own first rows and no score uses a row from before the frame.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Outcome
   * - core_rst_n low
     - The core pipeline, the frame in progress and the peak FIFO are lost, and no end-of-frame record is sent for that frame. pix_tready, peak_tvalid and peak_tlast are 0. The ring registers, including the committed set, keep their values, and the ring goes on serving packets. A transfer in flight is abandoned on both sides, and COMMIT_READY reads 0. BIST_DONE, BIST_FAIL and BIST_FAIL_MAP read 0.
   * - core_rst_n rises
     - The core requests the committed set from the ring domain and loads it into bank 0 as the live bank. pix_tready rises only after that load, at most 12 core_clk cycles plus 6 ring_clk cycles after the core reset ends, if ring_rst_n is high. The next frame is frame 0 and uses the committed set, which is the configuration committed before the reset.
   * - ring_rst_n low
     - Shadow and committed registers return to their reset values, sticky flags clear, and packets are neither served nor forwarded (ring_out_valid is 0). A transfer in flight is abandoned on both sides, and the core's banks keep their contents, so the frame in progress and any frame that starts meanwhile finish with their settings.
   * - ring_rst_n rises
     - The ring domain commits its reset values as soon as the core's other bank is free, as a COMMIT would, unless the load after a core reset takes them first, so frames that start after that transfer use them. The event of a sticky flag that comes while ring_rst_n is low, or before the fourth rising edge of ring_clk after it rises, may be lost.
   * - both low together
     - As both rows above; after both rise the core loads the reset values, and no commit of them follows.

A reset must stay low for at least 4 ring_clk cycles and 8 core_clk cycles, 200 ns at the specified clocks, so that the other domain sees it and both ends of every crossing are cleared. Each domain sees the other domain's reset through a synchronizer, so a reset of one domain never changes a flip-flop of the other domain asynchronously. The release of ring_rst_n passes through a three-flop synchronizer, so the first byte of the first ring packet may be sampled at the fourth rising edge of ring_clk after ring_rst_n rises, and earlier bytes are neither served nor forwarded. The first beat is accepted in the first cycle in which pix_tready is high.

In test mode (test_mode = 1) both resets act directly from their pins, and the ring domain runs on core_clk. Test mode is for scan only and is not combined with function or BIST.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - ring write of a shadow register during a frame
     - accepted; no effect until a COMMIT and the next frame start
   * - COMMIT with no free bank, or with a transfer in flight, or during a core reset
     - refused and flagged in COMMIT_REFUSED; shadow and committed sets unchanged
   * - transfer landing and a start of frame in one cycle
     - the frame uses the previous live bank; the new bank waits for the next frame
   * - BIST_START and a start of frame around the same cycle
     - the beat is accepted and the BIST start refused, or the BIST runs and the beat waits; never both
   * - BIST_START during a frame, or with beats of a frame in the pipeline
     - refused and flagged in BIST_REFUSED
   * - the two ports of one SRAM
     - never address one word in one cycle: every word is written two cycles after it is read
   * - peak FIFO full
     - peaks dropped and counted; end-of-frame records merged into the newest entry
   * - CLEAR_FLAGS and a flag being set in one cycle
     - the flag stays set
   * - a reset in the middle of a configuration transfer
     - the transfer is abandoned on both sides; after a core reset the core reloads the committed set, after a ring reset the reset values are committed again
   * - ring read of STATUS while a status bit changes
     - the value sampled in the cycle of byte 1 is returned
