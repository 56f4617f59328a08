=====================================
R01 first synthesis and pulse depth
=====================================

The whole RTL went through the flow's synthesis (``make synth``) at the
planned ``PULSE_DEPTH`` of 16, with all 12 SRAMs and every unit at full size.
The flow then ran again with the depth at 8, in a variant of its own
(``make synth VARIANT=depth8``), to size the design.

We count cells as the sign-off does for its size check: every cell of the
synthesised netlist less buffers and tie cells, the 12 macros included.

.. list-table::
   :header-rows: 1

   * - ``PULSE_DEPTH``
     - Cells
     - Buffers
     - Ties
     - Logic cells
     - Flip-flops
     - Clock gates
     - Area (um2, macros included)
   * - 16
     - 44,547
     - 8,398
     - 2
     - 36,147
     - 6,554
     - 134
     - 2,474,120
   * - 8
     - 39,400
     - 7,134
     - 2
     - 32,264
     - 6,162
     - 126
     - 2,403,617

From synth_stat.txt of each variant:

.. code-block:: text

   depth 16:   44547 2.47E+06 cells      6554 3.21E+05 sg13g2_dfrbpq_1
   depth 8:    39400  2.4E+06 cells      6162 3.02E+05 sg13g2_dfrbpq_1

The planned size is about 31,000 cells. At depth 16 the design is 17% over
it, and the pulse history, whose compare and select grow with each entry, is
the unit that moves. Depth 8 is the lowest that the plan accepts and lands
4% over the plan, nearer than any other setting, so ``PULSE_DEPTH`` is 8
from this run on. The remaining excess is spread over the link ingress, the
compute pipeline and the output FIFO, which are held at their specified
sizes. All ten testbench runs pass at depth 8 (``signoff run --only bench``).

Not checked here: timing at depth 8, which the placement run covers.
