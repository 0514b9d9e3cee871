Trial synthesis and deskew depth
================================

The first synthesis of the whole RTL set ``DESKEW_DEPTH``. The flow's
synthesis (``make synth``, slow corner, LVT and SLVT, no adder map, scan
flops not yet swapped) was run at the planned depth of 16 and at both ends of
the accepted range, on otherwise identical RTL.

.. list-table::
   :header-rows: 1

   * - DESKEW_DEPTH
     - Cells
     - Area (um2, with macros)
     - Sequential area (um2)
   * - 8
     - 51,006
     - 10,199.8
     - 2,620.3
   * - 16
     - 52,935
     - 10,509.6
     - 2,825.6
   * - 24
     - 54,955
     - 10,808.6
     - 3,030.9

Each eight words of depth cost about 1,950 cells, mostly the 21-bit words of
the four lane FIFOs and their tap selects. A depth of 8 comes nearest the
estimate of 50,000 cells (2% over), so ``DESKEW_DEPTH`` is 8 and the
tolerated lane skew is 8 words (8 ns at UHBR, 9.88 ns at HBR). The skew case
was generated again at the new limit and every bench run passed.

The unit estimates of the plan were far from the result in both directions.
The four decoders came to about 12,700 mapped cells against 16,000, the front
ends, deskew and symbol decode to about 7,150 against 14,000, and the
comparator, maps and counters to about 20,400 against 11,000. The total
stayed within 2% of the estimate, so the planned size stands.

Macro area is 3,651.6 um2 (one fakeram_256x128 and eight fakeregfile_128x64)
in every row. The figures at 16 come from the flow's own synthesis, and those
at 8 and 24 from the same scripts on a copy of the RTL with the depth changed.
