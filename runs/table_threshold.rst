Threshold mapping (run T2)
==========================

With RVT, LVT and SLVT all open to technology mapping, the placed partition came out 33% SLVT, over the limit of 25% of the cells, although the placed timing had about 100 ps to spare. Mapping for delay took the fastest flavour wherever it could.

Synthesis now maps to RVT alone, and LVT and SLVT are left to timing repair. The next placement (run T3) had 22,335 RVT cells, 1,762 LVT and no SLVT, with a worst slack of +83.6 ps. The flop mapping also had to bar ``DFFHQx4`` in every flavour, not in RVT alone, since with LVT in the libraries the flops had mapped to the LVT ``DFFHQx4``, which has no scan twin.
