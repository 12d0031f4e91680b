Window depth from the first synthesis
=====================================

The reorder window's depth was set from the cell count of the first
synthesis of the full RTL at 943 ps, as the specification asks. The top was
synthesized at 8 groups, and copies of it with the depth changed to 4 and 12
were synthesized in a scratch folder with the same script and constraints.

.. list-table::
   :header-rows: 1

   * - ``WINDOW_GROUPS``
     - Synthesized cells
     - Placed cells, taps included
     - SLVT share
     - Uniform codes per cycle (model)
   * - 4
     - 32,840
     - not placed
     - under 6%
     - 2.05
   * - 8
     - 41,703
     - 48,924
     - 3.4%
     - 3.20
   * - 12
     - 51,967
     - not placed
     - under 6%
     - 3.60

Each added group costs about 2,300 synthesized cells, mostly the 64-bit
bitmap of each row and its crossbar. At 8 groups the placed design has 48,924
cells, which is the count nearest the estimate of 50,000 (9 groups would
come to about 51,500). Eight is also the smallest depth that the goals allow
with margin: the cycle model gives 3.01 codes per cycle at 7 groups and 3.20
at 8. ``WINDOW_GROUPS`` therefore stays at 8.

The counts of 4 and 12 groups came from an RTL snapshot taken while the load
path was still being edited, so they are good to a few hundred cells. Only
the 8-group design was placed.
