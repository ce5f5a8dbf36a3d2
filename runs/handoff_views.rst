Standalone hand-off constraints
===============================

The flow's constraints source the sign-off command's helper for the mean
clock arrival at the registers, which the port budgets count from, so the
views copied them in a form that a chip team could not read. The views target
now writes the constraints of each mode and corner with that reference
resolved (``flow/handoff_sdc.tcl``), a set-up script and the flow's cell
lists. ``make check-handoff`` reads each level's views alone in a plain
OpenSTA session and compares the worst slack with the level's sign-off report.
It was run on the routed levels of runs bank-16 and top-30 (views rebuilt
with the new target from their databases, byte-identical apart from the new
files).

The reference of each clock is the register pin that the helper returns, with
its late arrival for ``-max`` and its early arrival for ``-min``. It differs
between corners, so there is one file a corner:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Corner
     - Late
     - Early
   * - ``cdu_bank``
     - ``clk``
     - SS / TT / FF
     - 238.1 / 171.8 / 134.7 ps
     - 200.2 / 145.3 / 115.5 ps
   * - ``cdu``
     - ``clk``
     - SS / TT / FF
     - 626.1 / 470.8 / 381.2 ps
     - 552.7 / 415.6 / 337.0 ps
   * - ``cdu``
     - ``reg_clk``
     - SS / TT / FF
     - 136.6 / 97.9 / 76.5 ps
     - 119.7 / 86.0 / 67.3 ps

The shift mode holds ``scan_en`` at 1, where OpenSTA passes no clock through
the clock gates. Sign-off's shift figures agree only with a mean taken with
``scan_en`` free, so the generator and the check take it that way.

Worst slack in ps, hand-off views against sign-off:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup
     - Hold
   * - ``cdu_bank``
     - func
     - SS
     - 108.82 / 108.82
     - 32.77 / 32.77
   * - ``cdu_bank``
     - func
     - FF
     - 488.73 / 488.73
     - 4.33 / 4.33
   * - ``cdu_bank``
     - shift
     - SS
     - 8,858.82 / 8,858.82
     - 32.77 / 32.77
   * - ``cdu_bank``
     - shift
     - FF
     - 9,238.73 / 9,238.73
     - 4.33 / 4.33
   * - ``cdu``
     - func
     - SS
     - 13.66 / 13.66
     - 12.57 / 12.57
   * - ``cdu``
     - func
     - FF
     - 230.01 / 230.01
     - 5.06 / 5.06
   * - ``cdu``
     - shift
     - SS
     - 578.46 / 578.46
     - 12.57 / 12.57
   * - ``cdu``
     - shift
     - FF
     - 932.79 / 932.79
     - 5.06 / 5.06

The output paths' worst setup and hold agree as well, to 0.05 ps, the
rounding of the report's text. The check failed on bad inputs: a port renamed
in the partition's SS constraints (``Warning 366 ... port 'lookup_epok' not
found``), a task-unit input delay moved by 5 ps (``setup slack 8.66 ps against
sign-off's 13.66 ps``), a missing SPEF, an unreadable report value, and the
flow's own SDC in place of the hand-off one.

A wrong input delay on a port that is not on the worst path is seen only if
its name fails to match, since sign-off reports no figure that isolates the
inputs. The TT constraints are written but not compared.

On the release build (runs bank-18 and top-33), ``make check-handoff`` in
``make signoff`` passed again, with every difference within 0.05 ps:

.. code-block:: text

   level     mode   corner slack           hand-off   sign-off    diff
   cdu       func   ss     setup             -11.49     -11.49   -0.00
   cdu       func   ss     hold               10.67      10.67   +0.00
   cdu       func   ff     setup             183.57     183.57   -0.00
   cdu       func   ff     hold                4.35       4.35   +0.00
   cdu_bank  func   ss     setup             108.82     108.82   -0.00
   cdu_bank  func   ff     hold                4.33       4.33   +0.00
   check_handoff: PASS
