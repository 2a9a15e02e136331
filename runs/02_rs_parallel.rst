RS_PARALLEL chosen from measured cell counts
============================================

The RS decoder's search width RS_PARALLEL may be 6 to 12, and the plan sets it so that the placed
count lands nearest 50,000 cells. The whole block was synthesized at P = 6, 8 and 12 from the RTL of
commit 93f30c4 (synthesis at SS, LVT base, same constraints), changing only the parameter's default in
a scratch copy of ``rs_dec.sv``.

=====  ============  ==============  ===========================
P      u_rs_dec      whole block     other units (sum)
=====  ============  ==============  ===========================
6      7,668         54,828          47,160
8      7,485         55,217          47,732
12     7,773         54,828          47,055
=====  ============  ==============  ===========================

The RS decoder is smallest at P = 8. At P = 6 the per-codeword step alternates between one and two
positions, which adds muxes, and above 8 the read-out is no faster, so the extra search lanes only
add cells. The whole block moves by several hundred cells between runs in units that do not depend on
P (the deframer alone by 500), so the parameter's effect is smaller than the run-to-run spread of
synthesis. Every value gives about 55,000 synthesized and 58,000 placed cells, above the 50,000 of
the plan, so no value of RS_PARALLEL brings the count nearer, and P = 8 stays: the smallest decoder,
the plan's value, and 52 cycles of margin on the codeword buffer deadline (L = 12 cycles,
L + ceil(1020/8) = 140 <= 191).

The count above the plan comes mostly from the deframer (about 12,000 cells against 6,500 planned:
the 32-word staging FIFO, the line-buffer output queue and the timing measurement are all in flops)
and from the crossings (frl_fifo 3,300 and dp_fifo 4,000 against 2,000 and 3,500). The RS decoder is
about half its estimate.
