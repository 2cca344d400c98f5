Hold buffers
~~~~~~~~~~~~

Hold is closed with buffers from the resizer's hold repair, with the slow and fast corners in one session and the
layout mode ``flow``, so that the shift paths are repaired too. Each stage repairs every hold path to a slack of its
own margin, on top of the SDC's 8 ps of hold uncertainty:

.. list-table::
   :header-rows: 1

   * - Level
     - Tree stage
     - Global route
     - ECO
   * - slice
     - 10 ps
     - 25 ps
     - 15 ps
   * - top
     - 15 ps, HB delay cells freed
     - none
     - 15 ps in rounds 1 to 3, 10 ps in rounds 4 and 6 and in the final top's ECO, with 10 ps more on the core_clk
       inputs

The slice's dont-use list bars the HB delay cells, so its hold buffers are BUFx2 (RVT). The top's tree stage frees
HB4xp67 for its own hold repair alone. The table in "Routed sizes" counts only HB cells as hold buffers, so the
slice's 9,201 hold buffers of run S4 are in its buffers row there.

Run H1 (``make hold-buffers``, run record "H1: hold buffers by the path that they fix") classes the signed-off
databases' hold buffers by the path that each one fixes, at FF on the sign-off SPEF:

.. list-table::
   :header-rows: 1

   * - Class
     - S5
     - F4
     - T11
     - FT6
   * - scan shift (Q or QN into SI)
     - 7,263
     - 7,361
     - 1,797
     - 1,801
   * - input ports
     - 1,259
     - 930
     - 2,089
     - 2,111
   * - SRAM inputs
     - 261
     - 308
     - 444
     - 444
   * - flop to flop
     - 59
     - 128
     - 411
     - 411
   * - slice outputs into the top's flops
     -
     -
     - 174
     - 421
   * - mixed and other
     - 362
     - 445
     - 37
     - 37
   * - total
     - 9,204
     - 9,172
     - 4,952
     - 5,225

Four slices and the top hold 41,768 hold buffers in the base revision and 41,913 in the final one, about
3,150 um2. In the slice, most are scan shift buffers, and most of those came at the global-route stage's 25 ps
margin, because its chains are stitched by location before the tree and consecutive flops hang on different leaves. The top restitches
its chains by leaf after its tree (run T6). For a later stepping we would restitch the slice's chains by leaf first,
and only then lower that margin or free the HB cells for the slice's hold repair.
