Tile cell count
===============

Every count here is Yosys's, after flat synthesis at the slow corner with
RVT and LVT cells (SLVT is kept out of synthesis), a 1.176 ns target for ABC,
and every register mapped to DFFHQNx1. Clock gates are the 36 ICGx1 of the
configuration banks. The planned size is 26,000 cells and the specification's
ceiling 52,000.

The first RTL (commit e21a85f) indexed the crossbar and the hub selects as
plain 256:1 and 128:1 trees and gave 41,263 cells. Commit b345b1d built both
as two levels of one-hot AND-OR, which took 8,400 cells and 500 um2 out at the
same register count::

    41263 4.78E+03 cells          (e21a85f, PTERMS 16)
    32856  4279.74 cells          (b345b1d, PTERMS 16)

.. list-table:: Cells by PTERMS, commit b345b1d
   :header-rows: 1

   * - PTERMS
     - cells
     - cell area (um2)
     - registers
   * - 12
     - 31,560
     - 4,023
     - 4,136
   * - 16
     - 32,856
     - 4,280
     - 4,552
   * - 24
     - 36,426
     - 4,863
     - 5,384

Each product term costs about 400 cells and 70 um2, mostly its 104
registers (96 care and value bits and 8 OR-plane bits). At 16 terms the tile is 26% over the plan and well inside the
ceiling. The same counts on e21a85f were 39,522, 41,263 and 45,735.
The RTL then fixed PTERMS at 12 in a package shared with the top (commit
6e89f44), which synthesizes to exactly the 12-term row above: 31,560 cells,
4,023 um2, 4,136 registers and 32 clock gates.

Synthesis merges the two lane registers that the hub port keeps for its east
and west outputs, since they load the same value: the netlist has only
``u_hub_port.west_out[*]``. The placed runs show what that costs.
