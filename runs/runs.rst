Runs
====

One row for each run that reached a stage and decided something. Setup is
the worst slack at SS with 5% OCV and 40 ps of uncertainty, hold at FF. Cell
area leaves out taps and fill. The record named in the last column gives the
reports and the causes.

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Level, stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - ``557fb97``
     - partition, detailed placement
     - +59.3 ps
     - 0
     - --
     - --
     - --
     - 3,047 um2 at synthesis
     - *Partition outline from the first synthesis*
   * - ``0b1c5c9``
     - top, detailed placement (ideal clock)
     - +131.9 ps
     - 0
     - +3.6 ps
     - --
     - --
     - --
     - *Top level, first placement*
   * - ``a29edc1``
     - partition, GDS and whole sign-off
     - +34.4 ps
     - 0
     - +6.7 ps
     - 0
     - 0 router markers
     - 3,670 um2
     - *Core complex, first routed pass*
   * - ``1488941``
     - partition, GDS and whole sign-off (run 5, OPEN)
     - +71.8 ps
     - 0
     - +10.6 ps
     - 0
     - 0 router markers, no deck rule beyond stock blocks
     - 3,638 um2
     - *Core complex, first routed pass*
   * - ``f72076a`` with the top's routing stages uncommitted
     - top, GDS and whole sign-off (FAIL)
     - +56.3 ps
     - 0
     - +8.3 ps
     - 0
     - 30,955 deck markers (grid vias)
     - 8,965 um2
     - *Cluster top, first routed pass*
   * - ``7e55b03``'s stages, second layout
     - top, GDS and partial sign-off
     - +142.1 ps
     - 0
     - +8.5 ps
     - 0
     - 0 router markers; deck unfinished
     - --
     - *Cluster top, first routed pass*
   * - ``f7dda62``, clean checkout
     - partition, GDS and whole sign-off (PASS)
     - +35.8 ps
     - 0
     - +10.3 ps
     - 0
     - 0 router markers, no deck rule beyond stock blocks
     - 3,659 um2
     - *Clean-checkout sign-off*
   * - ``f7dda62``, clean checkout
     - top, third layout, GDS and whole sign-off (OPEN)
     - +108.8 ps
     - 0
     - +4.9 ps
     - 0
     - 0 router markers, no deck rule beyond stock blocks
     - 8,752 um2
     - *Clean-checkout sign-off*
   * - ``a334b9b`` and ``92bca20``, same RTL
     - both levels, GDS (copied stage scripts against shared ones)
     - partition +33.3 ps, top +106.6 ps (flow)
     - 0
     - +10.4 ps, +7.6 ps (flow)
     - 0
     - 0 router markers
     - --
     - *Stage scripts shared by both levels*
   * - ``533cead``
     - top, GDS, equiv, rtl and structure (scan-in register)
     - +145.0 ps (flow)
     - 0
     - +8.7 ps (flow)
     - 0
     - 0 router markers
     - --
     - *Scan-in register at the top*
   * - ``6cf8dcf``
     - top, GDS with the clock ECO rounds; sign-off of every layout,
       logic, timing and deck check
     - +135.7 ps
     - 0
     - +9.6 ps
     - 0
     - 0 router markers, no deck rule beyond stock blocks
     - 8,793 um2
     - *Clock skew at the SRAMs and the partition boundaries*
   * - layouts of ``1983bf2``, working tree
     - both levels, whole sign-off with ``--record`` (PASS, PASS)
     - partition +35.8 ps, top +135.7 ps
     - 0
     - +10.3 ps, +9.6 ps
     - 0
     - 0 router markers, no deck rule beyond stock blocks
     - 3,659 um2, 8,793 um2
     - *Release 1.0*
   * - ``9536901``, clean checkout
     - both levels, release run with the release bars (PASS, PASS), hand-off
     - partition +35.8 ps, top +135.7 ps
     - 0
     - +10.3 ps, +9.6 ps
     - 0
     - 0 router markers, no deck rule beyond stock blocks
     - 3,659 um2, 8,793 um2
     - *Release 1.0*

Outline
-------

================  =====================  ==============  =============
Level             Die (width x height)   Die area        Core area
================  =====================  ==============  =============
``bct_complex``   83.43 x 72.90 um       6,082.0 um2     5,749.0 um2
``bct_cluster``   293.058 x 332.370 um   97,403.7 um2    96,770.7 um2
================  =====================  ==============  =============

Other records: *Queue hop rate* (the four-cycle hop loop),
*Feeder at full rate* (feeder priority and its eight-beat buffer) and
*Cases of the second plan reading* (the four cases of the second plan reading). The
figures that sign-off compares with the next run stand in ``signoff.csv``,
which the command writes with ``--record``.
