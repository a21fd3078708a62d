=================
Trial placement
=================

The first synthesis of the whole chip (synth-1) gave 56,476 cells, where the
plan counted on about 32,000. The cell-count report (``make cell-count``)
put most of the difference in three units::

    unit                            cells    flops   area_um2   abc_bufs
    u_detector                      17864     4473     353295        531
    u_bank_array                     8854     1605     147886        546
    u_canceller                      7523      376      83983        386
    u_sorter                         5308      850      86480        341

The detector's history of matched-filter outputs is 240 entries of 16 bits,
which alone is 3,840 flops, and the canceller's eight 4-term sums with
saturating subtracts are about 3,900 cells because the kit has no full-adder
cell. We kept the function and corrected the planned size, and set
``LANES`` to 4, the smallest value that carries 16 packets a step. The
specification's size table gives the figures unit by unit.

The floorplan sizes the core from the synthesized area after scan and the
SRAM area at 53%: 1.155 mm2 of cells and 1.297 mm2 of SRAM give a core of
2,204 by 2,102 um and a die of 2,930 by 2,827 um (aspect 1.04).

place-1 and place-2 met setup at placement (+0.108 and +0.003 ns), with
little margin. A placement of the same RTL in a separate build put its worst
path (-0.001 ns) in the sorter's binary search of its rank list (compare,
choose the next probe, read). The sorter was then
rewritten to scan its entries in rank order, one power check a cycle, which
also brought in the sidelobe and pair rules; the binary search and its path
are gone.

place-3 is the current RTL. Its worst paths are the write-data strip from
the rotation counter to bank 0, across the spine::

    Startpoint: u_core/u_bank_array/rotation[0]_reg
    Endpoint: u_core/u_bank_array/g_bank[0].din_q[19]_reg
                                         0.020   slack (MET)
    Startpoint: u_core/u_sorter/count_q[4]_reg
    Endpoint: u_core/u_sorter/entry_power_q[20]_reg
                                         0.063   slack (MET)

The placed utilization is 55.3%, 2.3 points above the 53% the core was sized
for, because timing repair at placement adds buffers and upsizes cells.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - placed WNS (ns)
     - worst path
   * - place-2
     - 59,749
     - +0.003
     - not kept
   * - place-3
     - 60,151
     - +0.020
     - bank 0 write-data strip

Not done in these runs: place-2 went on to the clock tree (setup -0.634 ns,
fast hold +0.050 ns) and global route (setup -1.419 ns, fast hold -0.138
ns), where timing repair had not finished when this record was written; no
detailed routing, DRC or extraction has run. The clock insertion delay and
skew, IR drop and power on the final layout are not measured yet.
