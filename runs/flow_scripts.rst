Stage scripts shared by both levels
===================================

The global route, detailed route, fill, ECO and final stages and the GDS
merge were kept as two near copies, one in each level's folder. They now
stand once in ``flow/common/``. Each level keeps its own settings in its
``route_settings.tcl``: the layout session it opens, the reports it adds
(the top's clock report, the partition's power and drop estimate), the
repairs on the global routes (the top skips the slew and load repair, which
buffered the nets over the partitions), and its own ECO steps (the top's
supply patches). The GDS merge takes the partition and the abstract-only
SRAMs as optional arguments.

Check
-----

Both levels were built twice on the same machine at four threads, once with
the copies (commit ``a334b9b``) and once with the shared scripts, from the
same RTL and the same partition views. The top was built at the RTL of
``a334b9b``, ahead of the scan-in register change, so that the comparison
holds one change only.

.. list-table::
   :header-rows: 1

   * - Output
     - Partition
     - Top
   * - Final DEF
     - identical
     - identical
   * - Final netlist and SPEF
     - identical
     - identical
   * - Merged GDS
     - identical
     - identical
   * - Liberty views (SS, TT, FF), LEF
     - identical
     - not built

The files were compared byte for byte (``cmp``). Every figure of the flow's
reports is therefore unchanged: at the partition setup +33.3 ps at SS and
hold +10.4 ps at FF, at the top setup +106.6 ps and hold +7.6 ps. The top's
figures of later runs moved because of the scan-in register change and the
clock ECO, which have records of their own.
