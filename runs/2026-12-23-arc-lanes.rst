Cell counts and the choice of ARC_LANES
=======================================

The first synthesis of both levels at full size, with ``ARC_LANES`` = 4, gave
these counts (synthesis at the slow corner, registers kept by name):

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - copies
     - cells in total
   * - ``wfst_lane``
     - 47,916
     - 17,715
     - 8
     - 383,328
   * - ``wfst_cluster`` (own logic)
     - 47,972
     - 19,344
     - 1
     - 47,972
   * - cluster
     -
     -
     -
     - 431,300

The plan estimated 34,000 cells a lane and 30,000 in the top, 302,000 in
all. The lane's trial syntheses at the other values of ``ARC_LANES`` (flat,
RVT only, without the register policy, so about 5% below the flow's count)
were:

.. list-table::
   :header-rows: 1

   * - ARC_LANES
     - lane cells
     - arcs a cycle, decode phase, lane test
   * - 2
     - 33,448
     - 1.94
   * - 3
     - 40,363
     - 1.95
   * - 4
     - 45,665
     - 3.76
   * - 5
     - 53,394
     - 3.88
   * - 6
     - 56,990
     - 3.89

By cell count alone, ``ARC_LANES`` = 2 comes nearest 300,000 cells (about
8 x 35,000 + 48,000 = 328,000). At 2 and 3 a four-arc line takes two cycles,
so a lane evaluates at most two arcs a cycle, while the requirements ask for
four and the specification's goal is at least 3.8. We therefore keep
``ARC_LANES`` = 4 and carry the larger size: the cluster is about 43% over
the plan's cell estimate, and each level stays well inside the 110,000 cells
that sign-off fits on this machine. The lane's largest blocks are the token
table (17,500 cells, 5,300 registers) and the frontier (6,500 cells, 3,400
registers, a 16-beat token buffer that the rate needs: at 8 beats one-line
survivors starve and the rate falls to 2.7). The top's largest are the write
merge (15,800) and the score distribution (10,600), mostly two-entry slices
that keep ready signals registered at full rate.

Open: the cell count against the plan's estimate, and whether the register
slices of the top can be thinned without losing rate.
