=========================
Rajang-PCON specification
=========================

Rajang-PCON is the converter core of a standalone HDMI 2.1 to DisplayPort 2.1 chip. It takes
four Fixed Rate Link (FRL) lanes from the HDMI receive PHY, corrects and unpacks the FRL stream,
rebuilds the source's video timing, and sends the video with its audio and InfoFrame data as one
128b/132b multi-stream transport stream on four DisplayPort lanes. It is one flat block in ASAP7,
``rajang_pcon``, with about 50,000 placed cells and seven single-port SRAM macros.

One layout runs two rates. In the full-rate mode 12 Gbps FRL goes into UHBR20 with the core at
1.0 GHz. In the half-rate mode 6 Gbps FRL goes into UHBR10, and every functional clock except
cfg_clk runs at half its full-rate frequency. A third mode, scan shift, exists for test.

Data flows from west to east. The FRL side runs on frl_clk, the whole middle on core_clk, the DP
side on dp_clk and the register port on cfg_clk. The ports and registers, and what is seen at
them, are specified in *Rajang-PCON ports and registers*. This document gives the design, its
sizes and margins, the floorplan, the clocking and the verification plan.

Bit 0 is the first transmitted bit everywhere, and byte 0 of a word is bits [7:0].


Design overview
===============

.. list-table::
   :header-rows: 1
   :widths: 18 12 45 15 10

   * - unit (instance)
     - clock
     - function
     - macros
     - cells (estimate)
   * - FRL receive (``u_frl_rx``)
     - frl_clk
     - 16b/18b decode of two characters per lane and cycle, descrambling, lane deskew, lock,
       superblock framing
     - none
     - 5,000
   * - FRL crossing (``u_frl_fifo``)
     - frl_clk to core_clk
     - asynchronous FIFO of 8 entries, crossing reset, split into RS beats
     - none
     - 2,000
   * - RS decoder (``u_rs_dec``)
     - core_clk
     - syndromes, key equation, error search and evaluation, corrected read-out
     - 2 x fakeram7_128x64
     - 14,000 at P = 8
   * - Deframer (``u_deframer``)
     - core_clk
     - packet parsing, timing measurement, staging FIFO and secondary-data ring
     - 1 x fakeram7_256x32
     - 6,500
   * - Line buffer (``u_line_buf``)
     - core_clk
     - bank interleave, skid buffer, prefetcher, level count
     - 4 x fakeram_256x128
     - 3,000
   * - Packer and pacer (``u_packer``)
     - core_clk
     - slot decisions with credits, fractional allocation, repacker, stream units
     - none
     - 6,000
   * - DP crossing (``u_dp_fifo``)
     - core_clk to dp_clk
     - asynchronous FIFO of 16 entries, credit count, crossing reset
     - none
     - 3,500
   * - Encoder (``u_encoder``)
     - dp_clk
     - MTP frame, sync headers, lane scramblers, 132-to-32 bit gearbox
     - none
     - 6,000
   * - Register port (``u_regs``)
     - cfg_clk
     - request and acknowledge port, registers, configuration and status crossings
     - none
     - 3,000
   * - Clock and reset (``u_clk_rst``)
     - all
     - two glitch-free muxes, four scan clock muxes, four reset synchronizers
     - none
     - 150

The units add up to about 48,000 cells. Clock trees, hold buffers at the 740 macro inputs and on
scan paths, and timing repair add another 5,000 to 7,000, so the placed count may land near
54,000. The first synthesis and placement replace these estimates, and RS_PARALLEL is then set to
bring the placed count nearest 50,000.

Rates
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - full rate
     - half rate
   * - FRL lane rate, frl_clk
     - 12 Gbps, 333.3 MHz
     - 6 Gbps, 166.7 MHz
   * - FRL characters per frl_clk cycle (four lanes)
     - 8
     - 8
   * - core_clk
     - 1.0 GHz
     - 500 MHz
   * - DP lane rate, dp_clk
     - UHBR20, 625 MHz
     - UHBR10, 312.5 MHz
   * - FRL input (18 bits a character)
     - 48.0 Gbps
     - 24.0 Gbps
   * - RS input capacity (8 symbols a core cycle)
     - 64 Gbps, 1.5 times the FRL payload
     - 32 Gbps
   * - packer capacity (one 128-bit word a core cycle)
     - 128 Gbps
     - 64 Gbps
   * - DP slot rate (32 of 33 dp_clk cycles)
     - 0.606 words/ns, 77.6 Gbps
     - 0.303 words/ns, 38.8 Gbps

Each FRL lane carries two 18-bit characters per frl_clk cycle, so the four lanes give 16 payload
bytes per cycle. The core takes 8 bytes (8 RS symbols) per cycle, which at either rate is 1.5
times what the FRL delivers. The encoder adds a 4-bit sync header to each 128-bit block of a lane
and sends 32 bits per lane per dp_clk cycle, so it draws payload on 32 of every 33 dp_clk cycles.
The packer could make one word every core cycle, 1.65 times what the link takes, and credits hold
it to the link's rate (see `Packer and pacer`_).


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 12 12

   * - SDC clock
     - source
     - full
     - half
     - shift
   * - ``core_clk_full``
     - port core_clk_full (PLL tap)
     - 1.0 ns
     - 1.0 ns
     - 1.0 ns
   * - ``core_clk_half``
     - port core_clk_half (PLL tap)
     - 2.0 ns
     - 2.0 ns
     - 2.0 ns
   * - ``core_clk``
     - generated at the core glitch-free mux output
     - 1.0 ns
     - 2.0 ns
     - none
   * - ``dp_clk_full``, ``dp_clk_half``
     - ports (DP PHY PLL taps)
     - 1.6, 3.2 ns
     - 1.6, 3.2 ns
     - 1.6, 3.2 ns
   * - ``dp_clk``
     - generated at the dp glitch-free mux output
     - 1.6 ns
     - 3.2 ns
     - none
   * - ``frl_clk``
     - port frl_clk (HDMI PHY recovered clock)
     - 3.0 ns
     - 6.0 ns
     - none
   * - ``cfg_clk``
     - port cfg_clk
     - 5.0 ns
     - 5.0 ns
     - none
   * - ``scan_clk``
     - port scan_clk
     - none
     - none
     - 10.0 ns
   * - ``scan_core_clk``, ``scan_frl_clk``, ``scan_dp_clk``, ``scan_cfg_clk``
     - generated at each scan clock mux output
     - none
     - none
     - 10.0 ns

The modes are ``full``, ``half`` and ``shift``, one SDC each with a common part. In ``full`` and
``half`` case analysis holds test_mode and scan_en at 0, and the generated clock at each
glitch-free mux output, whose master is the tap that the mode selects, is the clock that reaches
the registers. In ``shift`` test_mode and scan_en are 1, and scan_clk reaches every scanned
register through the four scan clock muxes, as one generated clock per domain, so that each tree
is judged on its own and the crossings keep the same maximum-delay bounds as in the functional
modes. The four taps stay defined in ``shift`` because they clock the glitch-free muxes' own
flops, which are not scanned.

Setup is judged at SS (0.63 V, 100 C) with 5% OCV and an uncertainty of 3% of each period, and
hold at SS and FF with 10 ps. Clocks of different sources are asynchronous to each other and are
timed only through the crossings below, each with a maximum-delay bound and no hold check.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - from
     - to
     - scheme
   * - frl_clk
     - core_clk
     - asynchronous FIFO, Gray pointers through two-flop synchronizers, crossing reset
   * - core_clk
     - dp_clk
     - asynchronous FIFO, Gray pointers through two-flop synchronizers, crossing reset
   * - cfg_clk
     - frl, core, dp
     - configuration snapshot taken over by a four-phase request and acknowledge
   * - frl, core, dp
     - cfg_clk
     - event toggles and levels through synchronizers, counters by a snapshot handshake
   * - select pins
     - tap clocks
     - two-flop chains inside each glitch-free mux
   * - reset pins
     - each domain
     - reset synchronizers, and a crossing reset on both ends of each FIFO and configuration link


FRL receive
===========

Port frl_rx_data carries lane n in bits [36n+35:36n]. Each lane word holds two 18-bit characters,
the earlier in [17:0] and the later in [35:18]. frl_rx_valid[n] low means that lane n carries
nothing in that cycle, and its character count does not advance. The PHY delivers
character-aligned words, and the skew between lanes is removed here.

Characters
----------

This design's own 16b/18b map is below. A character c[17:0] is decoded as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - c[17:16]
     - c[15:0]
     - meaning
   * - 2'b01
     - any
     - data character, scrambled payload c[15:0]
   * - 2'b10
     - 16'hF0F0
     - SR, superblock start with scrambler reset
   * - 2'b10
     - 16'h0F0F
     - SSB, superblock start without scrambler reset
   * - other
     - other
     - invalid, decoded as data with payload 16'h0000 and counted as a character error

Invalid characters are counted wherever the lanes are taken while frl_enable = 1, at start
positions and while the receiver searches too. A start character at a data position is decoded and
counted in the same way. An invalid character still steps the scrambler. Its two symbols are then
wrong, and the RS decoder corrects them like any other symbol error.

Each lane has its own descrambler, a 16-bit Fibonacci LFSR with the polynomial
x^16 + x^5 + x^4 + x^3 + 1. With state s[15:0], one step gives the key bit k = s[15], computes
new = s[15] ^ s[4] ^ s[3] ^ s[2] and shifts s to {s[14:0], new}. A data character takes 16 steps,
and payload bit i is XORed with the key bit of step i, step 0 first. Start characters are not
scrambled and do not step the LFSR. SR loads the lane's seed, so the first data character after
SR uses the seed itself, and SSB leaves the state alone. The seeds are 16'hFFFF, 16'hFFFE,
16'hFFFD and 16'hFFFC for lanes 0 to 3.

Superblocks
-----------

A superblock is 511 characters on each lane: one start character (SR or SSB, the same kind on all
four lanes) and 510 data characters. Lane n's m-th data character is data character j = 4m + n of
the superblock, so the 2,040 data characters interleave the lanes. They form four character blocks
of 510 characters in order, block b holding characters 510b to 510b + 509. A character's
descrambled payload d[15:0] gives two RS symbols, d[7:0] first. A character block therefore
carries 1,020 symbols in transmission order. Superblocks follow each other without a gap, and one
lane word may hold the end of one superblock and the start of the next.

The lanes may be skewed by at most 6 characters against each other (this design's own limit).
The receiver finds each lane's start character and aligns the four lanes on it with a character
buffer per lane.

Lock
----

The link is locked when all four lanes have shown a start character at the same aligned position
in two superblocks in a row. The superblock between those two start characters is used to lock
and is not delivered, so the first superblock delivered is the one that begins with the second
start character. While locked, a start character must appear every 511th character of every lane.
If one lane shows none there, or the lanes mix SR and SSB, the receiver drops lock (event
lock_lost), discards the superblock in progress and searches again. Nothing is written to the FRL
crossing while the link is unlocked, and the configuration bit frl_enable = 0 holds the receiver
unlocked. Clearing frl_enable drops lock without the event lock_lost.


FRL crossing
============

The FRL crossing is an asynchronous FIFO of 8 entries. An entry holds eight descrambled data
characters in superblock order (character i of the entry in bits [16i+15:16i], i = 0 first) and
the flags sb_first (the entry begins a superblock) and resync (data were lost ahead of this
entry). A superblock is exactly 255 entries.

Entries are packed across character-block boundaries on purpose. A superblock's 2,040 data
characters arrive in 255.5 frl_clk cycles, and the write side can take one entry per cycle. Entries
that began at every block boundary would need 256 writes per superblock (each 510-character block
ending with a 6-character entry) and would fall half an entry behind on every superblock. Block b
of a superblock therefore begins at character 510b mod 8 of entry floor(510b / 8), which is
offset 0, 6, 4 and 2 of entries 0, 63, 127 and 191.

The read side counts entries from sb_first and cuts the characters into beats for the RS
decoder, each beat 8 symbols (4 characters) of one block, with symbol j of the beat in bits
[8j+7:8j]. A block gives 128 beats, the last with 4 symbols. The read side makes at most one beat
per core cycle, 512 per superblock, against 766.5 core cycles per superblock at either rate.

Depth
-----

The writer counts an entry as occupied until the read pointer has come back to it, which takes at
most:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - step
     - full rate
     - half rate
   * - write pointer through two core_clk flops
     - 3 ns
     - 6 ns
   * - two beats read
     - 2 ns
     - 4 ns
   * - read pointer through two frl_clk flops, three cycles at most
     - 9 ns
     - 18 ns
   * - total, against one entry written every 3 ns (6 ns)
     - 14 ns, 4.7 entries
     - 28 ns, 4.7 entries

The writer therefore sees at most 5 entries occupied in steady flow, and the 8 entries leave 3
entries (9 ns at full rate) for a pause of the read side. Nothing in normal operation pauses it.
The RS decoder holds its input back only when a block would overwrite a codeword buffer that is
still being read out, which the schedule below excludes.

If an entry arrives while the FIFO is full, it is dropped, the event frl_overflow fires, and the
writer drops every entry until the next sb_first, which it writes with resync = 1. While the
write side is in its crossing reset, entries are dropped in the same way without the event. The read side holds its output invalid while the FIFO is empty, which is normal inside a
block because the core reads 1.5 times faster than the FRL writes.


RS decoder
==========

Code
----

The code is RS(255,251) over GF(2^8) with p(x) = x^8 + x^4 + x^3 + x^2 + 1, alpha = 0x02 and
generator roots alpha^0 to alpha^3, so it corrects two symbol errors per codeword (HDMI Intel FPGA
IP User Guide, section Reed-Solomon (RS) Forward Error Correction). The code is systematic. In
each codeword the first 251 transmitted symbols are data and the last 4 are parity, and the symbol
transmitted at position p (p = 0 first) is the coefficient of x^(254-p).

Symbol k of a block (k = 0 to 1019) is position floor(k / 4) of codeword k mod 4, so the four
codewords are interleaved symbol by symbol. Symbols 0 to 1003 are data and 1004 to 1019 parity.

Codeword buffers
----------------

Blocks are counted from reset. Even blocks go into ``u_cw_buf0`` and odd blocks into
``u_cw_buf1``. Address w holds symbols 8w to 8w + 7, and word 127 holds 4 symbols, so each
128x64 macro holds exactly one block. One buffer is written while the other is read out.

Pipeline
--------

Syndromes are computed as the beats arrive. At the end of a block the four syndrome sets enter the
key-equation solver on consecutive cycles. The solver takes one codeword per cycle and solves for
t = 2 directly. It also decides whether each codeword is correctable:

* 0 errors when all four syndromes are 0,
* 1 error when the syndromes fit a single root,
* 2 errors when Lambda1 != 0, Lambda2 != 0 and Trace(Lambda2 / Lambda1^2) = 0, which holds exactly
  when the locator has two distinct roots in GF(256),
* otherwise uncorrectable.

A block with any uncorrectable codeword is bad. The decision is known before the block's read-out
starts, so a bad block is never delivered. It fires the event rs_bad_block, and the next delivered
block carries resync = 1.

The error search and evaluation (Chien search and Forney) then scan P = RS_PARALLEL symbol
positions per cycle in transmission order, each position against its own codeword's locator, and
write every error found (index k and value, at most eight per block) into a table. The read-out
reads macro word w only once the search has passed symbol 8w + 7, applies the table entries that
fall in that word, drops the parity symbols and delivers the data. Because the read-out is paced by
the search position and not by a fixed lag, it can never overtake the search.

Schedule
--------

A block arrives in 510 / 8 = 63.75 frl_clk cycles, which is 191.25 ns at full rate and 382.5 ns at
half rate, and so 191.25 core cycles at either rate. Block k must be read out before block k + 2
starts to overwrite its buffer. With L the latency in core cycles from a block's last input beat
to the start of its search, the schedule holds when

    L + ceil(1020 / P) <= 191.

The plan is L = 12 cycles (last syndromes, four codewords through the solver, search start). The
RTL reports its own L, and the RS unit test checks the bound with it. The read-out takes one 64-bit
word per cycle, so it needs 128 cycles however fast the search is, and above P = 8 it ends no
earlier.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 16 16 18

   * - RS_PARALLEL
     - search cycles
     - L + search at L = 12
     - margin
     - largest L
     - last word read at L = 12
   * - 6
     - 170
     - 182
     - 9
     - 21
     - 182
   * - 7
     - 146
     - 158
     - 33
     - 45
     - 158
   * - 8
     - 128
     - 140
     - 51
     - 63
     - 140
   * - 9
     - 114
     - 126
     - 65
     - 77
     - 140
   * - 10
     - 102
     - 114
     - 77
     - 89
     - 140
   * - 11
     - 93
     - 105
     - 86
     - 98
     - 140
   * - 12
     - 85
     - 97
     - 94
     - 106
     - 140

RS_PARALLEL is a parameter with default 8. Values outside 6 to 12 stop elaboration. P = 6 leaves
the least margin, 9 cycles, and values above 8 only add cells. The bound is conservative, since
block k + 2 overwrites the buffer from word 0 upward while block k's read-out also ends at word 127.
As a backstop the decoder holds its input back when the next block's writes would reach a buffer
whose read-out has not finished, so a burst from the crossing never corrupts a block.

Cut blocks
----------

If a beat that starts a block arrives while a block is still in progress, or a beat carries
resync = 1, the partial block is dropped (event rs_cut_block) and the next delivered block carries
resync = 1. Only a reset or a FRL crossing overflow can cut a block, so rs_cut_block also serves as
the FRL crossing's underflow flag.

Output
------

The deframer receives each block's 1,004 data bytes as 251 words of 32 bits (word 0 holds data
bytes 0 to 3, byte 0 in [7:0]), two words per cycle in 126 beats, the last with one word. Each
beat is flagged first, last and resync as above, and the read-out pauses while the deframer is not
ready. Per block the decoder reports the number of symbols corrected. It also reports every bad or
cut block and every superblock whose four blocks were all delivered.


Deframer
========

FRL packets
-----------

The packet format is this design's own. A packet never crosses the end of a block's 251 data
words. Each packet starts with a header word whose bits [7:0] give its type.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - type
     - name
     - header and payload
   * - 0x00
     - GAP
     - the rest of the block is filler and is skipped
   * - 0x01
     - VIDEO
     - [15:8] = 0, [31:16] = n (1 to 16), then 15n words of pixels: n units of 16 pixels, each unit
       4 groups of 4 pixels, each group 120 bits (15 bytes, in order, group bit i = byte i/8 bit
       i mod 8). Pixel q of a group is group bits [30q+29:30q], and a pixel is {R, G, B} with
       R in [29:20], G in [19:10] and B in [9:0].
   * - 0x02
     - BLANK
     - [15:8] = flags (bit 0 HSYNC active, bit 1 VSYNC active, bit 2 LINE_START), [31:16] =
       duration in pixel clocks (1 to 65535), no payload
   * - 0x03
     - ISLAND
     - [15:8] = kind (kept as it is), [31:16] = 0, then 9 words (36 bytes) of a data-island
       packet: bytes 0 to 2 are HB0 to HB2 and byte 3 the header ECC, and for subpacket s = 0 to 3,
       bytes 4 + 8s to 10 + 8s are SB0 to SB6 and byte 11 + 8s its ECC
   * - other
     - parse error
     - event df_parse_error, the rest of the block is skipped and the line in progress is aborted

A packet that would run past the block's end is also a parse error. A 16-unit VIDEO packet is 241
words, so one fits in a block with 10 words to spare, exactly one ISLAND packet.

The ECC bytes of an island are dropped unchecked, because the RS code already protects them. The
stored form of an island is 8 words (32 bytes): bytes 0 to 2 are HB0 to HB2, byte 3 is the kind,
and bytes 4 + 7s to 10 + 7s are SB0 to SB6 of subpacket s.

Lines and frames
----------------

A line starts with a BLANK whose LINE_START flag is set. Its total is the sum of its BLANK
durations and the pixels of its VIDEO packets, and its sync width is the sum of the durations of
its BLANKs with HSYNC set. A frame starts at the first line whose LINE_START BLANK has VSYNC set,
after a line without it. After a reset or a resync the line before is unknown and counts as a
VSYNC line, so the first frame then starts only after a line without VSYNC has been seen. Lines with
video are active, and the first active line after a frame start is marked frame_start. Islands may appear between any two packets. At most 8 ISLAND packets
may follow one another (one data island), and after them at least 64 words of other packets must
come (this design's own limit, which sizes the staging FIFO). A VIDEO header with n = 0 or n over 16,
and any packet whose payload runs past word 250 of its block, is a parse error.

At each frame start the deframer latches the timing of the frame that just ended: h_total,
h_active and h_sync of its last active line, v_total (lines in the frame), v_active (lines with
video) and v_sync (lines whose LINE_START BLANK has VSYNC set). A frame in which a resync fell is
not complete and is not latched. The measurement is valid from the end of the first complete
frame. At each frame start with a valid measurement it is compared with the expected timing
registers, and any difference fires the event timing_mismatch. The level timing_match shows the
result of the last comparison.

A resync (a block delivered with resync = 1, or a parse error) aborts the line in progress and
drops any island packet in progress. If any group of that line was already written, an abort
marker is written to the line buffer.

Line buffer writes
------------------

Each write is one 120-bit group with the flags abort, frame_start and line_start. An abort marker
carries abort = 1 and no pixels.

Staging FIFO and secondary-data ring
------------------------------------

Islands go through a staging FIFO in flops (up to two stored words in per cycle, one word out)
into the 256x32 macro, which holds a ring of 32 packets of 8 words. Deframer writes take priority
over packer reads at the macro's single port. The packer reads a stored packet word by word, oldest
first, and the packet's slot is freed after its eighth word.

The FIFO holds 32 words. The longest data island is 8 packets of 10 words (80 words), which arrive
at two words per cycle in 40 cycles and leave 64 stored words. The macro takes one word per cycle,
so 40 words leave while the island arrives and at most 24 (3 per packet) wait, and 32 entries cover
that with room for the pipeline. The 64 words of other packets that must follow take at least 32
cycles, enough to drain those 24 before the next island.

If the ring has no free packet slot when an island starts, the whole packet is dropped (event
sdp_overflow). If the staging FIFO cannot take a word, the deframer pauses its input, which
conforming input never causes. While the packer raises its flush request, islands that start are
dropped whole and stored packets are freed, without an event.


Line buffer
===========

Four single-port 256x128 banks hold 1,024 words. Word a is in bank a mod 4 at row a / 4, so
consecutive words go to consecutive banks. A stored word is {5'b0, flags[2:0], group[119:0]}, one
group of four 30-bit pixels. A 3,840-pixel line is 960 words.

The buffer is circular with 10-bit write and read pointers, and its level is the count of words
written and not yet read (0 to 1,024). The deframer may write while the level, counting the skid
buffer, is below 1,022. A read and a write meet only when they address the same bank in the same
cycle. The read wins, and the write waits in a two-entry skid buffer.

The prefetcher reads word r only once it has been written, and issues its reads from the level into
a prefetch queue of 4 entries, so no macro access sits inside the pacer loop. A word written to the
macro in cycle t can be read in cycle t + 1 and is in the prefetch queue in cycle t + 3. This holds
at line starts too, when the buffer is empty.

Sizing
------

The buffer absorbs the difference between the FRL's compressed blanking and the paced output. As
an example, take a 3,840-pixel line every 3.70 us (a 4,400-pixel total at 1,188 MHz) at full rate.
The line fills 15 character blocks (one 16-unit VIDEO packet each), so it arrives in about 2.88 us.
If the output sends the line at exactly the line rate, the level peaks near
960 x (1 - 2.88 / 3.70) = 213 words at the end of the line's arrival. Any more allocation lowers
the peak. With 1,024 words the output may fall up to a whole line and 64 words behind before the
deframer is held back. The allocation must carry at least the line's words per line period, or the
level climbs line by line until the FRL crossing overflows.


Packer and pacer
================

Slots and words
---------------

A multi-stream transport packet (MTP) has 64 time slots, and in this design a time slot is one
128-bit word (32 bits on each lane). Slot 0 carries the MTP header, which the encoder makes. The
packer makes one word for every slot 1 to 63 of every MTP, in order, tags it with its slot number,
and pushes it into the DP crossing when it holds a credit. It does this whenever the core is out of
reset and the crossing is not blocked, whether or not a stream runs, so the encoder stays in step.
A word is one of three kinds:

* payload, stream data in an eligible slot of the stream's range,
* stuff, a slot of the range with no eligible data,
* idle, a slot outside the range.

Only payload words set the word's payload bit. Stuff and idle words are all zeros.

Credits
-------

The packer makes at most one slot decision per core cycle, and only when it holds a credit. The
credit count is the DP crossing's free count, 16 minus the words written and not yet seen read
through the synchronized read pointer. The read pointer arrives late, so the count errs on the
safe side and the crossing never overflows. At full rate the packer could make 1.0 words per ns
and the encoder takes 63/64 of 0.606, or 0.597 words per ns, so about 40% of core cycles have no
credit. The depth that keeps the encoder fed is derived under `DP crossing`_.

Allocation
----------

The stream's slot range is start to end (1 <= start <= end <= 63, or start = 0 for no slots). A
range with start > end also counts as no slots. Its average allocation is X.Y slots per MTP, with X
in 6 bits and Y in 8 bits (256ths). In each MTP the packer adds Y to an 8-bit accumulator frac and
allows N = X + carry slots, where carry is the accumulator's carry out. The first N slots of the
range in that MTP are eligible for payload (N capped at the range's size), and the rest of the range
carries stuff. An eligible slot carries a payload word when one is ready and stuff otherwise. The
accumulator restarts at 0 whenever an allocation takes effect, so the MTP in which a new X.Y
applies allows X + carry(0 + Y) slots, and the sequence of N that follows is fixed by X.Y alone.
For example, X.Y = 20.64 (Y = 64/256) gives N = 20, 20, 20, 21 and repeats.

A new range and X.Y come from the register block with a mode. In mode "at boundary" the packer
applies them at its next MTP start (slot 1) and then reports them applied. In mode "now" (the
reload after a core reset, or the defaults after a cfg reset) they also take effect at the next MTP
start, without the report. The default is no slots. Only the packer holds the allocation. The
encoder sends whatever words the packer tags, so a DP reset does not touch the allocation.

Stream units
------------

The stream's payload, after the sink has dropped headers and non-payload slots, is a sequence of
units in this design's own format.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - unit
     - first word
     - words that follow
   * - LINE
     - [7:0] = 8'h4C, [15:8] = flags (bit 0 frame start), [31:16] = G (groups in the line,
       H_ACTIVE[15:2]), [47:32] = active line index in the frame (from 0), rest 0
     - W = ceil(120G / 128) pixel words, the line's groups concatenated (group g in bits 120g to
       120g + 119), word w = bits [128w+127:128w], the last padded with zeros
   * - SDP
     - [7:0] = 8'h53, [15:8] = 8'd2, rest 0
     - 2 words: stored words 0 to 3 in the first (stored word j in bits [32j+31:32j]), 4 to 7 in
       the second
   * - MSA
     - [7:0] = 8'h4D, [31:16] h_total, [47:32] h_active, [63:48] h_sync, [79:64] v_total,
       [95:80] v_active, [111:96] v_sync (the measurement latched last when the MSA is sent, zero
       before the first), rest 0
     - none

An MSA unit goes right before the LINE unit of every line marked frame start. The packer takes
exactly G groups per line. If the line's groups run out (an abort marker, or the first group of the
next active line), it
pads with zero groups, and it drops any groups beyond G up to the next line start. Between lines it
sends stored secondary-data packets, at most 4 in a row while a line start is waiting and any
number otherwise. The repacker turns 16 groups into 15 words, so a 3,840-pixel line (G = 960) is
one LINE word and 900 pixel words.

Stopped stream
--------------

The stream is stopped when stream_enable = 0 or the range has no slots, and the DP side is blocked
while the write side of the DP crossing is in its crossing reset and for one cycle after it. In either case the packer discards
groups up to the next line start, holds the flush request to the deframer (which discards whole
secondary-data packets), and resumes at a line start. A LINE unit already begun is completed with
zero groups, at once when stream_enable is cleared, and when slots return after a range with none.
The line buffer therefore keeps draining and
never holds the FRL back while no stream runs, so the deframer can measure the timing that is
needed to start the stream.

Pacer loop
----------

The pacer loop runs from the level compare through the slot decision to the level and pointer
update, and closes in one core cycle because each decision needs the level that the previous one
left. It computes the candidate next levels in parallel and selects once. The 4 x 128-bit bank read
mux and the repacker sit beside it, each registered on both sides.


DP crossing
===========

The DP crossing is an asynchronous FIFO of 16 entries of {data[127:0], tag[5:0], payload}, with
Gray pointers and a crossing reset. Its write side gives the packer the free count and a
blocked flag. An overflow (a write when full) never happens in normal operation, and an underflow
is the encoder finding it empty when it needs a word. Both are sticky flags.

Credit loop
-----------

The crossing must hold enough words to cover the loop from an encoder read to the refilled word
being readable:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - step
     - full rate
     - half rate
   * - read pointer register
     - 1.6 ns
     - 3.2 ns
   * - read pointer through two core_clk flops
     - 3 ns
     - 6 ns
   * - slot decision and write
     - 2 ns
     - 4 ns
   * - write pointer through two dp_clk flops
     - 4.8 ns
     - 9.6 ns
   * - next slot
     - 1.6 ns
     - 3.2 ns
   * - total
     - 13 ns
     - 26 ns
   * - words taken meanwhile (0.597 and 0.299 words/ns)
     - 7.8
     - 7.8

Eight words cover the loop at either rate, and the 16 entries leave the same again as margin on
the synchronizer latencies and on the packer's cycles without a decision. An 8-entry crossing would
have no margin at all.


Encoder
=======

MTP frame
---------

The encoder counts slots, 64 to an MTP. Slot 0 is the MTP header word, with [31:0] = 32'h4854504D
(the bytes "MTPH"), [47:32] = the MTP count (0 after a DP reset, wrapping) and the rest 0, in this
design's own format. For slots 1 to 63 it looks at the head of the DP crossing. If the head's tag
equals the slot, the word is popped and sent. If the crossing is empty, an all-zero non-payload
word is sent and the event dp_underflow fires. If the head's tag differs, the encoder is out of
step. It sends zero, fires dp_underflow and relocks: it pops and discards words whose tag is not 1,
holds a word tagged 1 until its own slot 1, and sends it there. The encoder never inserts a slot or
a block of its own, so the MTP frame holds.

After a DP reset the encoder starts unlocked and locks by the same rule. While unlocked it sends
zero words without firing dp_underflow, so a clean start leaves the flag clear.

Blocks and sync headers
-----------------------

Slots 4g to 4g + 3 form block group g (g = 0 to 15 in an MTP). Lane n's block g carries 128 bits,
with bits [32i+31:32i] taken from bits [32n+31:32n] of slot 4g + i. Each lane block has a 4-bit sync
header h[0] to h[3], where h[i] = 1 if slot 4g + i is the MTP header or a payload word and 0
otherwise (this design's own meaning). The lane's bit stream per block is h[0], h[1], h[2], h[3],
then payload bits 0 to 127, each XORed with the lane's scrambler key bit.

The scrambler of each lane is a 23-bit Fibonacci LFSR with the polynomial
x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1. With state s[22:0], one step gives the key bit k = s[22],
computes new = s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1] and shifts s to {s[21:0], new}. It steps
128 times per block, and the sync bits are not scrambled. It is loaded with the lane's seed,
23'h7FFFFF - n for lane n (this design's own seeds), at the first block of every MTP. With
scramble_enable = 0 every key bit is 0.

Gearbox
-------

The lane bit stream, 132 bits per block, is cut in order into 32-bit PHY words, and lane n's word is
dp_tx_data[32n+31:32n] with bit 32n first. 33 dp_clk cycles carry 8 blocks (32 slots), so an MTP
takes 66 cycles (105.6 ns at full rate). The encoder takes a slot on 32 of every 33 cycles, 0.606
words per ns at full rate. After a DP reset, dp_tx_data is 0 from the second rising edge of
dp_clk_full after dp_rst_n falls and while in reset, and a fixed number of cycles after the release
it carries the first word of MTP 0.


Own choices and conformance
===========================

Where the HDMI 2.1 or DisplayPort 2.1 standards fix a table or a layout that is not public, this
design defines its own. Conformance of these choices against the two standards is unchecked.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - choice
     - where it is defined
     - conformance
   * - 16b/18b character map and start characters
     - `FRL receive`_, Characters
     - unchecked (HDMI 2.1)
   * - FRL lane scrambler polynomial and seeds
     - `FRL receive`_, Characters
     - unchecked (HDMI 2.1)
   * - lane skew limit of 6 characters
     - `FRL receive`_, Superblocks
     - unchecked (HDMI 2.1)
   * - FRL packet formats and island limit
     - `Deframer`_
     - unchecked (HDMI 2.1)
   * - MTP header word
     - `Encoder`_, MTP frame
     - unchecked (DisplayPort 2.1)
   * - sync header meaning
     - `Encoder`_, Blocks and sync headers
     - unchecked (DisplayPort 2.1)
   * - DP lane scrambler seeds and reload point
     - `Encoder`_, Blocks and sync headers
     - unchecked (DisplayPort 2.1)
   * - stream units (LINE, SDP, MSA)
     - `Packer and pacer`_, Stream units
     - unchecked (DisplayPort 2.1)

The RS code follows the HDMI Intel FPGA IP User Guide, section Reed-Solomon (RS) Forward Error
Correction. Its interleave and symbol order within a character block are this design's own and
unchecked as well.


Configuration and status
========================

The register block on cfg_clk holds the configuration and passes it to the other domains in groups:
frl = {frl_enable}, core = {stream_enable, the expected timing}, dp = {scramble_enable}, and an
allocation channel to the core = {range, X.Y, mode}. Each group has a snapshot in the cfg domain and
a four-phase request and acknowledge, both through two-flop synchronizers.

A register write is acknowledged on the port at once and updates the register. If the write
changes a group's value and no transfer of that group is in flight, the snapshot is loaded and a
transfer starts. Otherwise the group is marked dirty, and a transfer of the newest values starts
when the one in flight completes. A destination whose clock is stopped leaves its transfer
outstanding, which shows as a busy bit in STATUS, and nothing else waits for it.

Each configuration link has a crossing reset like the FIFO crossings' (see `Resets`_). When it
releases the register side, the group is sent again: the current values to frl, core and dp, and on the
allocation channel the last applied copy in mode "now". A cfg reset returns every register to its
default and so sends the defaults to every domain, which stops the stream until software programs
it again. A trigger transfers the pending range and X.Y in mode "at boundary", and its transfer is
complete only when the packer has applied it. A trigger whose transfer a core reset cuts short is
sent again after the reload.

Status comes back in three ways: events as toggles through synchronizers into the sticky FLAGS
register, levels (frl_locked, timing_match and the two clock selects) through synchronizers, and
counters and measured values by a snapshot handshake that the cfg side repeats continuously. A read
returns the latest copy at once. The register block also compares the two synchronized clock
levels with their values of the cycle before (half_levels_q) and sets FLAGS.clk_switched on a
change. The two flops of that compare need no reset. The synchronizer holds both levels at 0 during
a cfg reset and the flops follow it, so the first half-rate level after the reset shows as a
change, as the register map specifies.

REVISION (0x014) gives the base-layer release (0x13 for release 1.3) and an 8-bit metal revision.
The base field is a constant of the RTL. Each metal bit is the output of a wrapper, rev_tie, that
holds a high and a low tie cell side by side, and the RTL parameter METAL_REVISION selects which of
the two drives the bit's net. Synthesis keeps the wrapper as a module of its own with both cells
fixed, so the constant does not fold into the read multiplexer, and the floorplan's tie repair
leaves both cells in place. A metal-only change moves a bit's net from one tie to the other, which
costs a short wire on the lowest layers (see `Metal-only changes`_).


Clock and reset structure
=========================

Glitch-free mux
---------------

Each glitch-free mux (``clk_gf_mux``) takes two free-running taps and an asynchronous select
(core_clk_sel or dp_clk_sel, 0 for the full-rate tap A and 1 for the half-rate tap B). The two sides
pass a token between them, and only the side that holds it may open its clock gate. The kit's ICG
gates each tap with its side's enable flop, and the two gated clocks are ORed (cell ``u_or``).

Each side has, all clocked by its own tap:

* a two-flop synchronizer of the select (``u_a_sel1``, ``u_a_sel2``), which tells the side whether
  it is wanted (A when sel is 0, B when sel is 1),
* a pass bit (``u_a_pass``) that the side toggles to hand the token to the other side,
* a two-flop synchronizer of the other side's pass bit (``u_a_pass_seen1``, ``u_a_pass_seen2``),
* the enable of its clock gate (``u_a_enable``).

Side A holds the token while its pass bit equals its copy of B's, and side B while its pass bit
differs from its copy of A's. A side's gate is open while it holds the token and is wanted: the gate
takes that decision straight from the side's own flops, and the enable flop repeats it an edge
later. A side that is no longer wanted closes its gate for its next edge, and one edge after its
enable flop has fallen it toggles its pass bit and so gives the token away at once. The other side
sees the toggle two or three of its own edges later and only then holds the token. Its gate opens
for its next edge if it is wanted, or it hands the token straight back if the select has reversed
meanwhile. The two sides never hold the token together, so the two gates are never open together,
whatever the select does.

The ICG's latch holds its enable through the high phase, so every pulse that passes is a whole pulse
of its tap. After the old side's last pulse the output stays low for at least one and a half periods
of the old tap and two edges of the new one. Every flop that samples an asynchronous input is the
first stage of a two-flop synchronizer. An earlier version with a cross-coupled enable chain passed
the zero-delay simulation, but on the routed netlist with the layout's delays a reversal of the
select close to a tap edge let both gates open, with low pulses down to 0.42 ns at the core mux and
0.73 ns at the dp mux.

A switch from A to B, with tap A rising at 0, 1, 2 ns and so on and tap B at 0.6, 2.6, 4.6 ns and so
on, goes as follows when the select rises at 0.05 ns:

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 22 34

   * - time (ns)
     - edge
     - A want, enable, pass
     - B token, want, enable
     - output
   * - before
     -
     - 1, 1, 0
     - 0, 0, 0
     - tap A
   * - 2.0
     - A
     - 0, 1, 0
     - 0, 1, 0
     - A pulse 2.0 to 2.5, the last (the select has passed A's synchronizer and A's gate closes)
   * - 3.0
     - A
     - 0, 0, 0
     - 0, 1, 0
     - low
   * - 4.0
     - A
     - 0, 0, 1
     - 0, 1, 0
     - low, the token leaves A
   * - 6.6
     - B
     - 0, 0, 1
     - 1, 1, 0
     - low, B holds the token and its gate opens in the next low phase
   * - 8.6
     - B
     - 0, 0, 1
     - 1, 1, 1
     - B pulses from 8.6

If the select falls again at 2.7 ns, A still gives the token away at 4.0 ns. B holds it from 6.6 ns
but is no longer wanted, so it never opens and hands the token back at 8.6 ns. A holds it again from
10.0 ns and pulses from 11.0 ns. No pulse is shorter than one of its own tap's. Both taps of a mux
must run while its select changes. A stopped tap holds the token until it runs again, and the output
then stays low.

The mux flops are reset asynchronously by the domain's reset pin (core_rst_n for the core mux,
dp_rst_n for the dp mux) to side A holding the token with its gate open. While that pin is low the domain runs on the full-rate
tap whatever the select, so its synchronous resets take effect, and after release the mux moves to
the selected tap in the normal sequence. Asserting the pin can cut one pulse short, which only logic
in reset sees. Side B's enable is reported as core_clk_is_half and dp_clk_is_half in STATUS.
The mux flops and gates are not scanned.

Scan clock muxes
----------------

Behind each glitch-free mux, and on frl_clk and cfg_clk directly, a scan clock mux
(``clk_scan_mux``, an AO22 cell) passes scan_clk when test_mode is 1. Its output feeds the domain's
tree and reset synchronizer.

Resets
------

Each domain has its own active-low reset pin: frl_rst_n, core_rst_n, dp_rst_n and cfg_rst_n. Each
is asserted asynchronously and released through a two-flop synchronizer clocked by the domain's
final clock, so a domain leaves reset two of its own edges after the pin rises. All other logic
uses a synchronous reset from that synchronizer, because ASAP7's scan flops have no asynchronous
reset. In test_mode the raw pin passes through, so the tester controls reset in shift.

Each FIFO crossing and each configuration link also has a crossing reset, the AND of its two
domains' pins:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - crossing
     - pins
     - ends
   * - FRL crossing
     - frl_rst_n, core_rst_n
     - frl_clk, core_clk
   * - DP crossing
     - core_rst_n, dp_rst_n
     - core_clk, dp_clk
   * - frl, core and dp links
     - cfg_rst_n and the domain's pin
     - cfg_clk and the domain's clock

The crossing reset is asserted asynchronously on both ends at once and released on each end
through a two-flop synchronizer in that end's clock. Each end leaves it two of its own edges after
the later of its two pins rises. It resets the crossing's own logic on each end: the
pointers and their synchronizers, the DP read side's head word, the FRL read side's slot count and
beat valid, the DP write side's blocked flag, and each link's request, acknowledge, toggle, sent
and seen flops with their synchronizers. All other logic keeps its domain reset, and no flop that
the crossing reset does not clear takes it as data, because it arrives at any time and may reach
the flops of one end at different edges. Each flop that crosses to the other end is gated with the
crossing reset of its end, and the far end reads 0 from the moment the reset asserts, even while
this end's clock is stopped and the flop itself has not been cleared yet.

This gives the following rule. Any pulse of either pin, of any width, resets both ends, and both
pointers restart from 0. An end that is out of reset while the other is still in it sees the
crossing empty (read side) or fills it at most to its depth (write side, since the read pointer
stays at 0). It does not see a stale or half-changed pointer or level. On the FRL read side the
crossing reset clears the slot count and the beat valid together with the pointers, so whatever
the slot queue loads while the pointers clear is discarded. The RS decoder takes whole beats of the
stream from before the reset, in order, the last of them sent at the latest at the first core_clk
edge of the crossing reset, and then the stream after it, which starts with a superblock marked
resync. An event stays pending
in its domain until the seen copy of its toggle has matched on two edges in a row, so an event whose
toggle the crossing reset clears sets its flag once both ends are out of reset. A further pulse of either
pin while the ends are still restarting only starts the restart again, and a stopped clock only
delays its own end's release. For example, a receive PHY that retrains may pulse frl_rst_n three
times within 20 ns. Each pulse clears both ends of the FRL crossing and of the frl link, and the
core end of the FRL crossing leaves its crossing reset two core_clk edges after the last pulse
ends, whatever frl_clk does meanwhile. The core end then sees the crossing empty until the frl end
has left its crossing reset and written again.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - reset alone
     - effect inside the block
   * - frl_rst_n
     - FRL receive unlocks and its counter clears. Both ends of the FRL crossing are reset and the
       core side sees it empty. The RS decoder drops the partial block as cut when the next block
       starts, the next delivered block carries resync, and the deframer aborts the line in
       progress. The frl configuration is sent again.
   * - core_rst_n
     - The whole middle clears (RS decoder, deframer, line buffer, ring, packer, counters and
       measurement) and the core clock runs on its full-rate tap while the pin is low. Both
       crossings are reset at both ends. The FRL writer drops entries up to the next superblock
       after its crossing reset, and the encoder underflows and relocks. The core configuration is
       sent again, and the allocation channel sends the last applied copy in mode "now".
   * - dp_rst_n
     - The encoder restarts at MTP 0 and the dp clock runs on its full-rate tap while the pin is
       low. Both ends of the DP crossing are reset. The packer sees the crossing blocked, discards
       lines, flushes the ring and resumes at a line start with its allocation unchanged. The dp
       configuration is sent again.
   * - cfg_rst_n
     - Registers return to their defaults, and the port completes an acknowledge already begun and
       gives no other. The defaults are sent
       to every domain, which stops the stream. The cfg copies of counters restart at the next
       snapshot, while the counters themselves keep counting.

Clock gating
------------

Release 1.1 gates the clock of every register group that holds its value for many cycles, and of
every macro. The macros' clock pins draw their Liberty power on each edge whether or not the macro is
accessed, and the flops' clock pins draw most of theirs the same way, so at full rate about 38 of the
68.4 mW of release 1.0 followed the clock. Every gate is the kit's ICG, whose latch holds the enable
while the clock is low, and every gate's test enable is on scan_en.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - gates
     - count
     - enable
   * - macro clocks
     - 7
     - the macro's chip enable, so that it sees an edge only in a cycle with a read or a write
   * - register groups in the RTL
     - 52
     - the group's whole load condition, with the domain reset, the crossing reset and the
       synchronous clears, because every register resets synchronously and a gate shut through a
       reset would keep the old value
   * - crossing FIFO entries
     - 24
     - the entry's write, as in release 1.0
   * - inferred by synthesis
     - 255
     - a shared load enable of 8 to 32 registers, taken from the logic with its resets

The groups gated in the RTL are the deframer's timing capture, staging entries and video words, the
line buffer's write assembly and prefetch entries, the register block's configuration, counters,
snapshots and transfers, the RS decoder's beat, syndrome, solver, search and read-out stages, the
packer's secondary-data words, repacker, line header and pending allocation, and the encoder's
assembly entries and MTP count. Where the exact load condition is too deep for a gate's enable, which
must settle before the clock falls, the gate opens on a wider condition taken from registers, and the
register's own enable still decides. Synthesis gates the rest, for groups of at least 8 registers:
a gate costs about one register's clock-pin energy a cycle and the area of three hold multiplexers,
so a group of N bits enabled a share d of the cycles saves power while N (1 - d) > 1. Registers that
keep their own enable behind a gate of the RTL can get an inferred gate of their own behind it.

Never gated are the glitch-free and scan clock muxes, the reset and crossing-reset synchronizers,
the crossings' synchronizers and Gray pointers, and the pacer loop, whose one-cycle budget leaves no
room for a gate's enable.

Each macro's gate stands beside the macro. A gate takes about 60 ps from its clock to the macro at
SS, twice a tree buffer's delay, so it taps the clock tree two levels above the register leaf nearest
the macro, and the macro is clocked with the registers around it. A register group's gate stands at
the middle of its registers, and the clock tree builds its branch from there.

Rate switch
-----------

The core must run at full rate whenever the FRL or DP side does. At half core rate the RS input
takes 0.25 FRL entries per ns and the packer makes 0.5 words per ns. A full-rate FRL writes 0.33
entries per ns and would fill the 8-entry crossing in about 96 ns, and a full-rate DP side takes
0.597 words per ns. Rate changes therefore follow a fixed order:

* full to half: the FRL link drops to 6 Gbps and dp_clk_sel switches to the half tap first, and
  core_clk_sel switches last,
* half to full: core_clk_sel switches first, then the FRL link and dp_clk_sel.

Software waits for the STATUS bit of each switch before the next step, and reprograms the slot
allocation for the new link rate. A wrong order shows in the crossings' flags, and the stream
recovers once the order is restored: a FRL overflow resynchronizes at the next superblock and
aborts a line, and a DP underflow makes the encoder relock. The software sequence is given in
*Rajang-PCON ports and registers*, section Rate switch.


Timing budgets
==============

Stage budget
------------

A 1.0 ns core stage at SS keeps 710 to 780 ps for logic:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period
     - 1,000
   * - setup uncertainty, 3% of the period
     - 30
   * - clock to output of the LVT scan flop (SDFHx1) at SS
     - 60 to 85
   * - its setup time at SS
     - 20 to 45
   * - 5% OCV on the unshared clock branches
     - 20 to 40
   * - local skew reserve
     - 50
   * - left before the 5% late derate on the logic
     - 750 to 820
   * - logic (divided by 1.05)
     - 710 to 780

At SS a NAND-class gate takes 35 to 47 ps in RVT, 26 to 35 ps in LVT and 27 to 28 ps in SLVT, and
an XOR2 takes 51 to 67 ps in RVT (about 40 to 52 ps in LVT, by the kit's LVT to RVT ratio of about
0.77). A stage therefore holds:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - gate and threshold voltage
     - levels in 710 to 780 ps
   * - NAND-class, RVT
     - 15 to 22
   * - NAND-class, LVT
     - 20 to 30
   * - NAND-class, SLVT
     - 25 to 29
   * - XOR2, RVT
     - 10 to 15
   * - XOR2, LVT
     - 13 to 19

LVT is therefore the base threshold voltage for core_clk logic, and SLVT is used only on paths that
need it, within the cap of 32% of cells. The RTL keeps each core stage within about 18 NAND-class or
12 XOR levels, which fits LVT with margin. The known long paths are the pacer loop, the 4 x 128-bit
bank read mux and repacker beside it, the error evaluation cone at P positions per cycle, and the
macros' read paths (218 ps clock to output in their typical-only Liberty, derated by 10% at
sign-off). Each is registered on both sides, and the RTL is pipelined until placed timing at SS is
within about 5% of the period.

Insertion delay
---------------

frl_clk and dp_clk must reach their registers within 350 ps of their input pins, mux included, in
both functional modes, because the PHY wrappers on either side are built to that latency. The
glitch-free mux and the scan mux alone take about 156 ps at SS in RVT. A stand-in tree of 1,100 dp
registers in a column of 40 x 128 um gave:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - case
     - insertion
     - margin to 350 ps
   * - RVT muxes and tree, 1,100 registers
     - 347.5 ps
     - 2.5 ps
   * - RVT muxes and tree, 1,500 registers
     - 359 ps
     - fails
   * - LVT muxes and tree, 1,100 registers
     - 266 ps
     - 84 ps

Both muxes and the frl and dp trees therefore use LVT cells. The dp mux is placed at the middle of
the dp registers with the dp tap pins right above it, and the dp domain stays compact against the
east edge. frl_clk has only a scan clock mux in its path. Skew must stay within 80 ps in every
domain. core_clk drives the largest tree, about 7,000 registers and all seven macros, and has no
insertion limit of its own.

Port budgets
------------

The port budgets (40% of the frl_clk period on the FRL inputs with 50 ps minimum, 45% of the dp_clk
period on the DP outputs, 2.5 ns on the north edge, every port 2.5 ns against scan_clk in shift)
are listed port by port in *Rajang-PCON ports and registers*, section Ports. They count from the
mean clock arrival at the port registers.


Floorplan
=========

Outline
-------

The outline is a rectangle of 1.6:1, long side east-west, sized for 54% utilization (cells and
macros over the core area). The seven macros take 6,691 um2 and the cells about 7,500 um2 after the
clock tree and hold repair, so the core is (6,691 + 7,500) / 0.54 = 26,280 um2, about 205 x 128 um.
These are planning figures. The outline is fixed at RTL freeze from the area measured after clock
tree and hold repair, not from synthesis, because those steps add 5,000 to 7,000 cells.

The RTL was frozen at commit e7f1286. On the routed layout of that RTL signed off in record 05 of
the runs (commit ef138b4), the cells take 10,348 um2 after the clock tree and hold repair (64,651
placed cells), and cells, taps and macros fill 53.8% of a core of 227.29 x 140.40 um (31,911 um2)
inside a die of 231.61 x 144.72 um (1.600:1). This outline replaces the planning figures above.

That outline held release 1.0. Clock gating in release 1.1 removed the hold multiplexers of the
gated bits and most of the hold delay cells in front of scan inputs, so the cells, taps and macros
took 16,238 um2 after the clock tree and hold repair, against 17,080 um2 before. The outline was
derived again from that area by scripts/derive_outline.py: 16,238 / 0.54 = 30,070 um2 of core at
1.6:1 with 2.16 um on each side, rounded to 4,088 sites of 0.054 um by 505 rows of 0.27 um. The die
is now 225.072 x 140.67 um (31,661 um2, 1.600:1), and the core spans x 2.16 to 222.912 um and y 2.16
to 138.51 um (30,100 um2). The south macro row needs 198.4 um with its channels and the west and
east space, which the core's 220.75 um holds.

flow/config/floorplan.mk sets the outline as DIE_AREA and CORE_AREA, so the floorplan does not derive
it from the cell area at every build. A rebuild thus keeps the pins, the supply straps and the macro
row where the delivered LEF and *Rajang-PCON integration notes* put them, and the utilization follows
the cell area instead. Later RTL changes need a reason from a report, a review or a failing test,
and the die may only shrink.

.. list-table::
   :header-rows: 1
   :widths: 40 25 15 20

   * - macro
     - size (um)
     - count
     - area (um2)
   * - fakeram_256x128
     - 16.72 x 84.0
     - 4
     - 5,617.9
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 2
     - 722.3
   * - fakeram7_256x32
     - 8.36 x 42.0
     - 1
     - 351.1
   * - total
     -
     - 7
     - 6,691.3

Placed cells
------------

The placed cell count is every standard cell of the layout except fill, taps (tap and end-cap cells)
and the seven macros. The routed layout of record 06 (commit fb5b480) has 63,502, against about 50,000 in the plan.
The synthesized netlist of the same RTL has 55,336 cells, and the flow adds the rest:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - kind
     - synthesized netlist
     - routed layout
   * - logic in the units
     - 40,505
     - 39,988
   * - flops
     - 14,780
     - 14,672 scan flops, 108 not scanned
   * - clock gates
     - 28
     - 28
   * - tie cells
     - 2
     - 85
   * - scan port gates and other top-level cells
     - 21
     - 26
   * - clock tree buffers
     - 0
     - 608
   * - hold delay cells
     - 0
     - 4,908
   * - repair buffers
     - 0
     - 2,450
   * - port buffers
     - 0
     - 359
   * - gates remapped by timing repair
     - 0
     - 270
   * - placed cells
     - 55,336
     - 63,502
   * - not counted: taps, fill
     -
     - 4,926, 455,793

The count is above the plan for two reasons. First, the units came out of synthesis 6,200 cells above
their estimates (55,314 against the 49,150 of the table under `Design overview`_). The deframer has
11,889 cells against 6,500, the FRL receive 9,140 against 5,000, the register port 4,611 against
3,000 and the two crossings 7,141 against 5,500, while the RS decoder has 7,345 against 14,000
(record 02 gives the reasons). Second, the flow adds 8,166 cells, more than the 5,000 to 7,000
planned, and most of them are hold delay cells. Of the 4,908 hold delay cells, 3,764 sit in front of
scan inputs, 2,969 of them in the two crossing FIFOs, where a chain runs from one FIFO entry to the
next and every entry has its own clock gate. 719 feed macro inputs and 425 functional paths. Repair
buffers, the clock tree, port buffers and tie cells make up the rest, and repair removes about 430
cells inside the units. ``python3 scripts/cell_kinds.py build/final/rajang_pcon.def
build/synth/rajang_pcon.v`` gives these counts.

Release 1.1 gates most register groups, so synthesis maps the held bits without hold multiplexers, and
the chains no longer hop from gate to gate. The routed layout of record 07 (commit a196f04) has 53,418
placed cells:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - kind
     - synthesized netlist
     - routed layout
     - release 1.0 layout
   * - logic in the units
     - 32,045
     - 31,438
     - 39,988
   * - flops
     - 14,780
     - 14,672 scan flops, 108 not scanned
     - the same
   * - clock gates
     - 342
     - 342
     - 28
   * - clock tree buffers
     - 0
     - 998
     - 608
   * - hold delay cells
     - 0
     - 3,068
     - 4,908
   * - repair buffers, gates remapped by repair
     - 0
     - 2,314
     - 2,720
   * - port buffers, tie cells, scan port gates and other top-level cells
     - 25
     - 478
     - 470
   * - placed cells
     - 47,192
     - 53,418
     - 63,502

Of the 3,068 hold delay cells, 888 stand in front of scan inputs, 293 feed macro inputs and 1,887 sit
on functional paths, against 3,764, 719 and 425 in release 1.0. The ECO's hold margin rose from 5 to
8 ps in this release, and the first layout of the gated RTL at the old margin had 2,570 hold delay
cells in all.

Macro placement
---------------

Every macro has its signal pins on its west edge on M4 in the N orientation, so it is placed N or
FN (mirrored) to face its pins toward the logic that drives it. Macros stand on the south edge in
data-flow order. They keep halos of 2 um and are placed flush with the core edge or far enough from
it and from each other that every row segment beside them is at least 14 um long and gets taps.
The south row then needs:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - item, west to east
     - from x (um)
     - width (um)
     - orientation, pins
   * - FRL receive cells
     - 0
     - 16.00
     -
   * - ``u_rs_dec/u_cw_buf0`` (y 0 to 21.6) and ``u_cw_buf1`` (y 21.6 to 43.2)
     - 16.00
     - 16.72
     - FN, pins east into the decoder
   * - RS decoder cells
     - 32.72
     - 18.00
     -
   * - ``u_deframer/u_sdp_buf``
     - 50.72
     - 8.36
     - FN, pins east into the deframer
   * - deframer cells
     - 59.08
     - 18.00
     -
   * - ``u_line_buf/u_bank0``
     - 77.08
     - 16.72
     - FN, pins east into channel 1
   * - channel 1
     - 93.80
     - 18.00
     -
   * - ``u_line_buf/u_bank1``
     - 111.80
     - 16.72
     - N, pins west into channel 1
   * - ``u_line_buf/u_bank2`` (abutting bank 1)
     - 128.52
     - 16.72
     - FN, pins east into channel 2
   * - channel 2
     - 145.24
     - 18.00
     -
   * - ``u_line_buf/u_bank3``
     - 163.24
     - 16.72
     - N, pins west into channel 2
   * - DP crossing read side and encoder
     - 179.96
     - 16.00 or more
     -
   * - total
     -
     - 195.96
     -

The row needs 196 um of the 205 um core width, and the 9 um left go to the east strip. The
floorplan script checks the row's width against the core and fails if it does not fit. Each gap
between macros is 14 um of rows plus a 2 um halo on each side, and the strips at the edges have one
halo.

The FRL receive sits against the west edge, and the RS decoder fills the gap east of the codeword
buffers and the band above them. The deframer is east of the 256x32. The four banks stand on the
south edge as two mirrored pairs whose pins face a channel inside each pair. The line buffer's write
assembly and read pipeline and the packer sit in the band above the banks (y 86 to 128), with the
bank read mux above banks 1 and 2 between the two channels. The DP crossing and the encoder are
against the east edge, and the dp domain takes the east strip and the part of the band above bank
3. The register block sits below the middle of the north edge.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - edge
     - layer
     - pins
   * - west
     - M4
     - frl_rx_data and frl_rx_valid (148 pins), spread over the whole edge in lane order, lane 0
       at the south end, each lane's valid beside its data
   * - east
     - M4
     - dp_tx_data (128 pins), spread over the whole edge in lane order, lane 0 at the south end
   * - north
     - M5
     - The other 116 pins, each clock pin above the domain it feeds. From west to east: frl_clk,
       frl_rst_n and the frl scan pins, then core_clk_full, core_clk_half, core_clk_sel, core_rst_n
       and the core scan pins, then at the middle cfg_clk, cfg_rst_n, the register port, test_mode,
       scan_en, scan_clk and the cfg scan pins, and at the east end, above the dp mux, dp_clk_full,
       dp_clk_half, dp_clk_sel, dp_rst_n and the dp scan pins.

Signals use M1 to M7 only.

Power grid
----------

The grid has M1 rails on the standard-cell rows, a mesh of M5 (vertical) and M6 (horizontal)
straps, M7 straps where the mesh joins the top straps, and top straps on M8 that carry the block's
VDD and VSS pins across the whole width. Every macro gets M5 straps across its M4 supply pins. M2 is
left to the signals; the via stacks from the rails to M5 land on short M2 pads whose ends reach 7 nm
past the outer V1 cuts, so that the kit's deck counts those cuts as end-capped (V1.S.3).

The static drop may be at most 3% per rail. Sign-off judges it at the typical corner (0.70 V), so
the limit is 21 mV on VDD and 21 mV on VSS, measured from the block's own supply pins. The block is
one level, so all of it is the block's. The chip's drop down to those pins is the chip's own share.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - macro
     - power
     - current at 0.70 V
     - count
     - total current
   * - fakeram_256x128
     - 5 mW
     - 7.1 mA
     - 4
     - 28.6 mA
   * - fakeram7_128x64
     - 2 mW
     - 2.9 mA
     - 2
     - 5.7 mA
   * - fakeram7_256x32
     - 1.5 mW
     - 2.1 mA
     - 1
     - 2.1 mA
   * - all macros
     - 25.5 mW
     -
     - 7
     - 36.4 mA

Most of the macro current, 28.6 mA, is drawn by the four banks over about 5,600 um2 of the south
edge, so the banks get M5 straps at a closer pitch than the logic, with M8 straps running over them.
The logic's power
comes from the workload run's activity on the routed netlist. The aim is half of the limit, about
10 mV, in the first routed database, and keep the rest for the measured logic power.

Spare cells
-----------

The base layers hold clusters of unconnected spare cells, so that a logic fix found after the masks
are made can be wired on metal alone. A cluster has one cell of each kind below and its own two tie
cells. Every input is tied to one of the two ties and every output is left open. Spare gates and ties
carry dont_touch, so that repair and sizing leave them, while the spare flops are left free, because a
fixed flop stops the clock tree builder. The flops' clock inputs are tied low, so they join no tree,
and the spare scan flops join no chain. Every spare instance is named
``spare_<column>_<row>_<kind>`` and its tie nets ``spare_<column>_<row>_low`` and ``_high``, and the
project's scripts count spares apart by that prefix.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - kind
     - cell (LVT)
     - inputs
   * - nand2, nor2
     - NAND2x1, NOR2x1
     - low
   * - inv1, inv4
     - INVx1, INVx4
     - low
   * - buf2, buf4
     - BUFx2, BUFx4
     - low
   * - aoi21, oai21
     - AOI21x1, OAI21x1
     - low
   * - xor2, xnor2
     - XOR2x1, XNOR2x1
     - low
   * - scan_flop
     - SDFHx1
     - CLK, D, SE and SI low
   * - flop
     - DFFHQNx1
     - CLK and D low
   * - reset_flop
     - DFFASRHQNx1
     - CLK, D and RESETN low, SETN high
   * - tie_low, tie_high
     - TIELOx1, TIEHIx1
     -

The gates are the kit's smallest drives that the flow does not bar, in the LVT flavour that the
logic uses, plus a stronger inverter and buffer for a fix that drives a long net. The flops are the
design's own three kinds. SETN of the reset flop is tied high because with both inputs low the flop
would be held in set and reset at once, and RESETN low holds it in reset. A cluster takes 2.19 um2
in three rows of about 3 um.

The clusters stand on a grid of 8 columns by 5 rows over the core, one cluster at the middle of
each tile. They are placed after the timing-driven global placement and then legalized with the
other cells. A middle that falls inside a macro or its halo moves west, east or north until the
cluster clears the halo by 1 um, whichever move is shortest. Where that move lands within half a
tile of a cluster already placed, the tile is left to that cluster. This happens to the three tiles
of column 4 in rows 0 to 2, which lie almost wholly under the line buffer's second and third banks,
so that their clusters would stand 11 um from those of column 3 in the same channel.

The count follows from the target of about 1% of the placed cells. Release 1.1 has 53,418, so about
534 spare cells or 36 clusters of 15. The grid of 8 x 5 is the nearest that suits the core's 1.6:1,
and it gives 37 clusters and 555 cells (1.0%) in 81 um2, which raises utilization by 0.3 points. The
figures below are for the core of 220.75 x 136.35 um.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - tile (pitch of the grid)
     - 27.59 x 27.27 um
   * - clusters, spare cells
     - 37, 555
   * - register to nearest spare of each kind
     - at most 20.9 um
   * - delay that three spare flops hung on one leaf add
     - within the domain's skew and insertion margin

Register reach. A register inside a tile is at most half the tile's diagonal from the tile's middle,
0.5 x (27.59^2 + 27.27^2)^0.5 = 19.4 um, and the cells of a cluster stand up to 1.5 um from its
middle, so every register must have a spare of every kind within 20.9 um. Distances are straight
lines between cell centres, and the wire of a fix can be up to 1.41 times longer. A cluster moved
out of a macro's halo still serves its tile, since a tile's registers lie beside the macro, and a
tile left to its neighbour has its few registers in that neighbour's reach.

Leaf reach. A spare flop that a fix uses is hung on the nearest ungated leaf of its domain, that is a
clock net which drives register clock pins directly and whose path from the domain's scan clock mux
passes no clock gate. A metal change cannot rebalance the tree, so the flop's clock pin (0.46 fF)
and its branch of M4 (0.19 fF and 20.3 ohm per um, routed up to 1.41 times the distance d) load the
leaf buffer and delay every register on that leaf. With the buffer's delay per load k at SS, the
spare flop's own clock comes later by::

   t = k (0.46 + 0.27 d) + 0.0287 d (0.134 d + 0.46) ps

where the second term is the branch's own delay. k is 1.35 ps per fF for BUFx4, the weakest tree
buffer, 0.89 for BUFx6f, 0.69 for BUFx8 and 0.46 for BUFx12f (slow Liberty, steepest of rise and
fall). A change may hang all three flops of one cluster on the same leaf, which then carries three
such loads, so the last flop's clock comes later by::

   t3 = 3 k (0.46 + 0.27 d) + 0.0287 d (0.134 d + 0.46) ps

That delay must fit the domain's margin on the layout itself: 80 ps less its skew, and for frl_clk
and dp_clk also 350 ps less its insertion delay, as the clock targets measure them at full rate and
SS. The margins and the worst clusters of the release 1.2 candidate layout (commit 6ef8d57):

.. list-table::
   :header-rows: 1
   :widths: 14 36 12 38

   * - domain
     - margin (full, SS)
     - worst t3
     - worst cluster
   * - frl_clk
     - 69.6 ps under the skew limit (skew 10.4 ps)
     - 14.5 ps
     - spare_5_4, 28.0 um from its leaf
   * - core_clk
     - 44.8 ps under the skew limit (skew 35.2 ps)
     - 34.7 ps
     - spare_3_0, 38.0 um from its leaf, between banks 0 and 1 where the registers are gated
   * - dp_clk
     - 53.1 ps under the insertion limit (296.9 ps)
     - 13.2 ps
     - spare_7_0, 15.1 um from its leaf
   * - cfg_clk
     - 74.2 ps under the skew limit (skew 5.8 ps)
     - 14.0 ps
     - spare_5_3, 20.2 um from its leaf

Every cluster that serves a domain, that is the nearest cluster of at least one of its registers,
must have an ungated leaf of that domain whose t3 stays within the margin. The check takes the
margins from the clock targets' log of the same layout, so it runs after ``make targets``.

Checks. Every layout stage counts the spares at its end against the count that placement records in
the database and stops if one is lost, if an input has left its cluster's ties or if an output
drives a net. ``make spare_reach`` measures both reaches on the final layout and fails beyond the
bounds above, and ``make spare_reach_case`` must see it fail on a copy without one cluster. The
floorplan check counts the spare scan flops apart from the eight chains and must fail on a copy
with one of them stitched into a chain (``make check_floorplan_spare_case``). The layout targets
hold the spares to 0.8 to 1.5% of the placed cells and give the placed cells with and without them,
their area and their leakage at TT in the state their ties hold.

Metal-only changes
------------------

A metal-only change starts from the released base, rebuilt from its release commit and held to the
sums of its database, DEF and GDS that the release commits, and rewires spare and tie cells only.
The edited nets are routed in a session where every other net is special wiring, so that the router
cannot move a neighbour or a clock trunk, and their new wiring is spliced into the base. An edited
net that only gains pins keeps its wiring, and the router adds a branch to the new pins from the
nearest pin already on it. A net that loses a pin is routed again whole, and the change's record
names it, with the paths through it timed again at SS and FF. Every cell, place and fill stays. A spare flop is hung on the nearest ungated leaf
of its domain (see `Spare cells`_), and the clock targets are measured again. The change's own
sign-off holds the base layers, the clock tree, the pins, their order, the outline and the wiring
of every layer that the change does not need. Moving a metal revision bit from one tie to the other
reroutes one net between two cells that stand side by side, on M1 to M3. The procedure is in the
integration notes, section Metal-only changes.

A change's edits of the RTL and of the tests are patches in its folder, which make applies to
copies, and the change's design description points at the patched RTL and testbench. The released
sources and scripts stay as they are, so make still builds and signs off the base. The change's
checks go into the bench's existing runs, because a separate bench would count for neither coverage
nor mutants. A spare that a change uses is a spare no more. The change lists those cells, and the
reach and spare-count scripts count as spares only cells whose inputs are still on their cluster's
ties and whose outputs are open. The change's views are committed in its folder and held by its own
sign-off configuration, while views/ keeps those of the base.

The rate-switch interrupt (FLAGS and IRQ_ENABLE bit 11) was first made this way, from spare cells,
as metal revision 1 of base 1.2 (release 1.2.1, record 09 in runs/). Its patches and scripts stay
in ``eco/clk_switched`` and run at commit 7a47531. From release 1.3 the interrupt is part of the
base's RTL, and none of the base's 555 spare cells is used.

Scan
----

Scan flops are the kit's SDFH cells, swapped in after the floorplan. Eight chains are stitched by
placement, none of them crossing a clock domain, so no lockup latch is needed. Their lengths are as
even as the domains allow. The glitch-free muxes' flops and gates and the reset synchronizers' flops
are not scanned, and no chain ends on a synchronizer's first stage. Macro inputs need about 60 ps of
hold at FF, so the flow may use the kit's delay cells there.

Every clock gate, written in the RTL or inferred by synthesis, has its test enable on scan_en, so in
shift each gated group shifts whatever its functional enable reads. Synthesis ties the test enable
of the gates it infers low, and the scan swap moves each of them to scan_en and stops if a gate is
left off it. The glitch-free muxes' own gates are the exception, since the scan clock mux behind them
bypasses them in shift. Inside a domain the chains take the flops of one clock gate together, at the
middle of the gate's group, and then go by placement. Two neighbouring flops behind different gates
see their clocks arrive apart, which costs hold delay cells in front of the second one's scan input,
so the chains cross from one gate's group to another only 14 to 90 times each. In the routed layout
of record 07 888 hold delay cells stand in front of scan inputs, 211 of them in the two crossing
FIFOs, against 3,764 and 2,969 in release 1.0, where a chain went from one FIFO entry's gate to the
next at nearly every flop.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - chains
     - domain
     - registers
     - length each
   * - 0
     - cfg_clk
     - 656
     - 656
   * - 1 to 4
     - core_clk
     - 9,854
     - 2,463 or 2,464
   * - 5
     - dp_clk
     - 1,119
     - 1,119
   * - 6 and 7
     - frl_clk
     - 3,092
     - 1,546

The figures are those of the placed design of the first full-size placement (14,721 scan flops).
The layout of record 07 has 638 flops on chain 0, 2,460 or 2,461 on chains 1 to 4, 1,110 on chain 5
and 1,541 and 1,542 on chains 6 and 7 (14,672 scan flops).
The flow stitches the domains in this order and splits each domain's flops evenly. The longest chain
sets the shift time, about 24.6 us at 100 MHz. scan_in[i] enters chain i
through an AND2 with test_mode (``u_scan_in_and_<i>``), and scan_out[i] leaves through another
(``u_scan_out_and_<i>``), so both carry constants in the functional modes.


Verification plan
=================

The testbench is self-checking and is written from this specification by someone other than the
RTL's author. It drives the FRL lanes from a reference model of the source side, decodes the DP
lanes (gearbox, sync headers, descrambling, MTP headers every 64 slots, the stream's slots), parses
the stream units and compares every pixel, secondary-data packet and MSA with what was sent. It
checks the register port protocol on every access. Its runs are named by their plusargs, and all of
them together stay within the simulation time that sign-off allows.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - run
     - stimulus
     - checks
   * - test=workload
     - Full rate, FRL lanes valid on every frl_clk cycle, superblocks back to back, 3,840-pixel
       lines with data islands, and a stream with enough slots.
     - It prints ``FIGURE frl_gbps X``, 18 bits for each of the 2,044 characters of every
       superblock that the RS decoder delivered in full during a window of whole superblocks,
       divided by the window in ns, which must read 48.0. Every pixel is checked, the first words of
       each line included. No flag is set after start-up, and an MTP header comes every 64 slots.
       The run gives the activity for power.
   * - test=half
     - The workload at half rate.
     - As in the workload, without the figure.
   * - test=rs_errors
     - Two symbol errors in every codeword and invalid characters, then a codeword with three errors
       whose locator has no roots, in a block where a wrong symbol would change a packet length.
     - The output is corrected and RS_CORRECTED and FRL_CHAR_ERRORS count. The bad block is not
       delivered, rs_bad_block is set, the line is aborted and padded, and parsing resumes at the
       next block.
   * - test=resets
     - Each reset alone in mid-traffic, with pulses from 0.5 ns to several slow periods, after an
       even and an odd number of writes. A frl reset with frl_clk stopped, and a long dp reset.
     - A register access in the first cycle after each reset ends is checked, and readback against
       behaviour. The stream resumes at a line start, and no stale data reach the output.
   * - test=rate_switch
     - Selects switched mid-stream at random phase, both directions in the stated order, then in
       the wrong order.
     - The stream resumes at the new rate. In the wrong order the crossing flags are set and the
       stream recovers.
   * - test=islands
     - Back-to-back data islands of 8 packets during secondary-data output, and a full ring.
     - Every audio and InfoFrame packet arrives at the DP output, and sdp_overflow sets only when
       the ring is full.
   * - test=alloc
     - Slot range and X.Y changed and triggered at random slot positions.
     - Each change takes effect at an MTP boundary and shows in STATUS and ALLOC_APPLIED, and no
       word is lost.
   * - test=cases
     - The second review's cases: writes and reads with frl_clk stopped, FRL data arriving with the
       stream stopped, and a DP reset with a new range written but not triggered.
     - Every access is acknowledged with its fixed latency. Lines and secondary-data packets are
       discarded, the FRL crossing never overflows and the timing is measured. The stream resumes
       in the old slots.
   * - test=lane_lead
     - The workload with lane 2 four frl_clk cycles (eight characters) ahead of the others.
     - Deskew aligns the lanes: lines and secondary-data packets arrive intact, with no flag set.
   * - test=overload
     - The workload while the allocation drops to one slot per MTP for 7 us, then returns.
     - The line buffer fills, the deframer holds its input and the FRL crossing overflows. Lines are
       lost whole or padded, every pixel that arrives is the one sent, and the stream recovers.
   * - test=underflow
     - dp_clk stopped for 2 us with traffic running, then core_clk and frl_clk stopped together
       for 60 ns three times while words wait.
     - Each stop empties the DP crossing and sets dp_underflow. The encoder sends zero to the end of
       that MTP, and within the range payload slots are never preceded by an empty slot while a
       backlog waits. The stream recovers.
   * - test=mtp_counter
     - The small case, with DP_MTPS read 1,500 times at random intervals.
     - Each read is at least the count of MTPs that had left the port 64 cfg_clk cycles before it
       was sampled, and no more than those that had left when it was sampled.

The rate-switch interrupt is checked inside the rate_switch, half and resets runs: a set at each
switch, a clear by writing 1, a set winning over a clear in the same cycle, the enable and reg_irq,
each domain's reset and a cfg reset.

Unit tests in tests/ cover what the top-level bench cannot reach directly.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - test
     - stimulus
     - checks
   * - tests/clk_mux
     - both glitch-free muxes with their selects driven at random phase in mid-stream, including
       reversals within three slow-tap periods
     - no high or low pulse at the output narrower than half the faster tap's period, and the
       output settles on the selected tap
   * - tests/rs_dec
     - the RS decoder at RS_PARALLEL = 6, 8 and 12, input at the full rate with two errors in every
       codeword, and uncorrectable codewords
     - corrected data, bad blocks never delivered, the measured L printed and
       L + ceil(1020 / P) <= 191
   * - tests/regs
     - the register block with destination clocks stopped and domains held in reset
     - Every access acknowledged one cycle after it is sampled. Busy bits. Newest values delivered
       once the clock runs.

Beyond simulation, the design is held to its targets by the sign-off runs (early on every landing,
full on a clean rebuild) in all three modes, the flow's insertion-delay script on the clock-tree and
routed databases in both functional modes, the utilization and floorplan script on the placed and
routed databases (utilization, keep-outs, pin sides, macro orientation, chains, routing layers), a
scan shift simulation through every chain, and a four-state simulation in which no control output
is unknown after reset. Figures that rest on the macros' typical-only Liberty are estimates.
