=======
Mutants
=======

``signoff run signoff/kinsale.toml --only lock,design,bench,coverage,mutants``
caught 29 of 30 mutants in the main draw and 18 of 20 in control logic, after
the bench gained one check. The first run left four survivors. The run on
the RTL of 34f0e67 (BIST access rate) drew the same mutants and left the
same three survivors (17, 90 and 105).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - outcome
   * - 99, ``msg_fifo`` ``hold_count``
     - The mutant holds each FIFO word seven host cycles instead of four,
       which leaves a four-cycle gap between the words of every message and
       answer. The interface specification now states that a message or
       answer leaves in consecutive host cycles while the chip holds credit,
       and the bench checks it. Caught by every run.
   * - 17, ``sorter_echo`` ``weak_relate``
     - The stuck bit changes the relation only at distances 0 and 1, which
       the sorter's scan never sees: one round reports each offset once, hits
       of one pass are at least four apart, and an odd candidate without a
       neighbour is dropped before the scan. The port traces of all twelve
       runs equal the design's. Survives; no output changes.
   * - 90, ``canceller`` ``busy``
     - ``done`` stays high between groups, which the sequencer reads only
       in its cancel state and clears before it. It adds sequencer clock
       edges in states where every register holds. The port traces equal
       the design's. Survives; power only.
   * - 105, ``sequencer`` ``settle_count``
     - The wait after a sorter finish lasts one cycle instead of two, so
       round-two groups start one core cycle earlier and some messages leave
       40 to 80 ns earlier. The specification fixes no such start cycle, so
       no honest check catches it. Survives, and is listed as a weakness of
       the bench.
