Released layout timed at the speed grade's period
=================================================

The routed block of release 1.0 (commit 9d71994, final DEF unchanged since
run 6) was timed at the speed grade's clock of 0.833 ns with the grade's
constraints, before any layout was made for the grade. The run was::

  signoff run signoff/isernia_1200.toml -D build=build --only timing --out build/signoff/grade_on_release

on the released build, followed by ``make LEVEL=isernia_1200 path-classes``
on the same netlist and on the slow-corner parasitics that the command
extracted. The command's verdict line for setup was::

  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.052124 ns (at least 0), s_build_tdata[2] to u_load.u_build_in.hold$_DFF_P_/D; 132 of 18803 endpoints miss, by 2.458 ns in all

Hold at FF, the shift mode and every electrical item passed.

Failing paths by class
----------------------

Each endpoint is counted once, in the class of its worst path. Cells are
those on the worst paths of the failing endpoints of a class, so a cell on
paths of two classes is counted in both. A class with no failing endpoint
shows its worst slack.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing endpoints
     - Worst slack (ps)
     - Cells on the failing paths
   * - Build stream input to ``u_build_in`` (hold and ready registers)
     - 2
     - -52.2
     - 12
   * - Window to a translation bank address
     - 36
     - -30.1
     - 316
   * - Window to a bitmap bank address
     - 32
     - -47.9
     - 313
   * - Translation write (``u_translate`` to its port registers)
     - 0
     - +18.2
     - 0
   * - Rebuild state (``scan_index`` to ``scan_index`` and ``state``)
     - 11
     - -34.6
     - 56
   * - Rebuild read address to the staging bank (``scan_index`` to ``u_build_in`` port registers)
     - 10
     - -24.9
     - 47
   * - Window loop (``bitmap_last_word``, ``bitmap_pending``, ``bitmap_issued``)
     - 28
     - -26.2
     - 245
   * - Core reset ``reset_held`` to ``m_result_tvalid`` and ``s_probe_tready``
     - 0
     - +17.1 and +126.5
     - 0
   * - Value macro read to the table's ``result_index``
     - 9
     - -21.8
     - 36
   * - Hasher (active key to the first product stage, product to fill count)
     - 2
     - -25.7
     - 25
   * - Probe input ``s_probe_tvalid`` to ``u_in.ready``
     - 1
     - -8.6
     - 9
   * - Result input ``m_result_tready`` to the output slice's clock gate enable
     - 1
     - -33.5
     - 5
   * - Total
     - 132
     -
     - 934 distinct (414 RVT, 308 LVT, 203 SLVT, 9 macros)

Diagnosis
---------

The worst paths were read in full. Three causes run through most classes:

* Flip-flops of size x1 with a high fanout. The window's ``bitmap_pending``
  bits are SDFHx1 cells that drive 13 loads, which takes 153 ps from clock to
  output with a 144 ps slew, against about 70 ps for a flip-flop that is not
  loaded. The layout's repair could not resize them, because every scan
  flip-flop and clock gate was barred from it.
* Hold buffers on shared nets. The build input ``s_build_tdata[2]`` passes two
  hold buffers (71 ps) ahead of its port buffer, and one bitmap address path
  carries a 34 ps hold buffer that serves another path through the same
  gate. At 0.943 ns the repair could spend this setup slack.
* Clock arrival. Several capture flip-flops are clocked 45 to 65 ps before
  their launch flip-flops (for example ``bitmap_last_word`` at 266.9 ps and
  ``bitmap_pending`` at 201.7 ps). That tree was built and repaired for the
  0.943 ns constraints.

The clock gate of the result slice takes its enable from ``m_result_tready``
with a 78 ps slew (an OAI21x1 driving 7 fF), which makes its setup check
77 ps, and its clock pin is 153 ps ahead of the registers' mean arrival,
since a gate stands above its branch of the tree.

The core reset to the two output gates is not failing on this layout. Its
worst path runs from ``reset_held`` through one buffer and the AND gate of
``m_result_tvalid`` to the port buffer, because the release gives each output
a buffer of its own and the gate hangs near the root of the reset net.

Fix that followed
-----------------

The first grade layout (09_grade_first_layout.rst) takes the first two
levers of the plan. Synthesis runs at 0.833 ns with the grade's constraints,
and the grade's repair may size scan flip-flops and clock gates and change
their threshold. Hold repair then runs against 0.833 ns setup slack, so it
has no spare slack to spend on the shared nets.
