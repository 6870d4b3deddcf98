Hold margin on the routed wires
===============================

Hold is repaired with 0.1 ns of margin at the clock tree and again on the
global routes, because the memories' inputs need hold times that the fast
corner only barely shows. Timed on the extracted wires, with the fast corner's
capacitance 12% under the nominal extraction, the margin had gone:

.. code-block:: text

   timing: after global route repair, fast corner: setup 3.147 ns (total 0.00), hold 0.057 ns (total 0.00)
   timing: after detailed route, fast corner: setup 3.187 ns (total 0.00), hold -0.009 ns (total -0.02)

The worst ends were data inputs of the banks and of the reference memories
(``u_accum.u_bank2.u_macro/A_DIN[22]`` at 0.03 ns in the first routed layout)
and the scan inputs of the register file. The routed wires are shorter and
faster than the estimates that the earlier repairs saw.

The routing stage now extracts the routed layout, gives each corner its own
parasitics, repairs hold to the same margin on them, and routes the new cells
incrementally. That added 671 delay cells and another detailed route of a few
seconds, with no router violation and no antenna violation left.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, before
     - Routed, after
   * - Hold WNS, slow / fast (ns)
     - 0.175 / -0.009
     - 0.375 / 0.134
   * - Setup WNS, slow / fast (ns)
     - 1.193 / 3.187
     - 1.193 / 3.187
   * - Hold cells added in the stage
     - 225
     - 896
   * - Router violations
     - 0
     - 0

The final layout read with the constraints in their sign-off form (``scan_en``
held low) gives 0.372 ns and 0.125 ns of hold at the slow and fast corners.
The corners' parasitics are the nominal extraction scaled in capacitance by
1.12 and 0.88, which is how sign-off builds them, so the flow's figure is an
estimate of sign-off's, not a copy.
