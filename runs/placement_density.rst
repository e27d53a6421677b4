Placement density and the correlation group
===========================================

Four placements of the first full netlist (43,180 cells, 8,889 registers) compared the target density and where the correlation update ``u_eng.u_corr`` is grouped. Each ran through the clock tree and global route.

.. list-table::
   :header-rows: 1

   * - group
     - density
     - GR overflow (edges)
     - setup after tree (ps)
     - setup at GR (ps)
     - wire (um)
   * - core centre
     - 0.70
     - 153 (max 5 tracks)
     - +14.6
     - +10.7
     - 325,021
   * - core centre
     - 0.60
     - 63
     - +19.4
     - +15.2
     - 338,624
   * - where placement put it
     - 0.70
     - 1 to 3
     - +19.1
     - +10.5 to +19.6
     - 313,620
   * - where placement put it
     - 0.60
     - 16
     - +17.0
     - +11.2
     - 330,005

A group at the core centre drew the filter's nets across it and congested its west edge. The flow therefore runs a first placement, finds where the unit settled, and places an inclusive region of 50% density there before the final placement. Density 0.70 gave the shortest wire and the least overflow with that group, and was kept.
