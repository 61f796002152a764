===============================================
P10: the rtl check with packed blend registers
===============================================

A check of one RTL change, not a layout. In a scratch clone of commit ``04eb0a4``, the blend's
``sum_q`` and ``carry_q`` were declared as packed arrays (``logic [COMPONENTS-1:0][27:0]``) in place of
unpacked ones, and ``make floorplan`` ran synthesis and the floorplan stages. ``signoff run --only
rtl,bench,design`` then read the floorplan stage's database (scan flops swapped in, chains not
stitched, no clock tree) as the final netlist.

.. code-block:: text

    synthesis: 75,601 cells (75,523 counted by sign-off in P9 with unpacked arrays)
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    FAIL  rtl          7 of 8 items passed, 240 s
          fail pending/registers: nothing fails under the pending row jialing_hoc:rtl:registers: remove the row
          note: not a full proof: 6 of 33264 compare points rest on 20000 random cycles
                (u_gfx_path.u_matrix.g_row[0].$19.second_tree[754], u_gfx_path.u_matrix.g_row[0].sum_q[35], ...)

With packed arrays every register pairs with its RTL twin, and only the pending row that covered the
43 misses fails, since nothing fails under it. This confirms the reading of P9: synthesis had named
the three components' flops as one flattened vector (``carry_q[0][0..83]``).

The change is in commit ``c42888a``, with a comment on why the arrays are packed. Its layout has not
been made: runs P7 to P9 are of the RTL of ``53f84c6``, and the next full pass lays out this RTL.
