Hand-off views of the issue engine
==================================

The views of release 1.0, from its release build, and their checks are in
``release.rst``. This page keeps the earlier builds of the views.

``make handoff`` writes the views that chip integration takes from the routed
block into ``build/handoff``, and then runs ``scripts/check_handoff.py`` on
them. The run recorded here used the routed layout in ``build/layout``, whose
final DEF and GDS come from an earlier RTL, so you must build the views again
once the current RTL has been laid out. Four sessions of the
router's timer write the views, one for the abstract and one for each timing
corner. On 4 threads the whole target took about a minute, and a second call
with unchanged inputs redid nothing.

Layout H6
---------

The views were built again from layout H6 in the clean checkout of its
sign-off run (``signoff_h.rst``), on ``final.spef``, which is now OpenROAD's
extraction of the final DEF, the same one that sign-off makes. The check
passed::

    check_handoff: abstract has 870 signal pins on M4 M5 M6 M7 and supply pins VDD VSS
    check_handoff: issue_engine_SS.lib: 870 pins, 747 outputs timed from a clock, slowest dp_admit_id[3] 1257.2 ps
    check_handoff: core_clk minimum period 892.7 ps at FF, 1111.0 ps at SS
    check_handoff: fabric_clk minimum period 353.4 ps at FF, 620.4 ps at SS
    check_handoff: clock-to-output at FF is at most 0.73 of SS over 747 outputs
    check_handoff: PASS

The sessions read setup / hold slacks of 41.0 / 9.3 ps at SS, 174.0 / 6.7 ps
at TT and 248.4 / 5.7 ps at FF against the views' constraints. The sections
below describe the first build, from an earlier layout.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Source
     - Size
   * - ``issue_engine.gds``
     - copy of ``final.gds``
     - 120 MB
   * - ``issue_engine.lef``
     - abstract of ``8_final.odb``, every layer blocked over the die
     - 150 kB
   * - ``issue_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model, one session for each corner
     - 2.0 to 2.1 MB each
   * - ``issue_engine.v``
     - copy of ``final.v``
     - 14 MB
   * - ``issue_engine.spef``
     - the SS corner's parasitics
     - 148 MB
   * - ``issue_engine.sdc``
     - ``constraints/func.sdc`` as read on the layout, written back
     - 382 kB
   * - ``kit.sh``
     - copy of ``scripts/kit.sh``
     - 2 kB

The abstract has 870 signal pins on M4 to M7, the same 870 ports as the
netlist, and the VDD and VSS pins on the M9 straps. Each session loads only
its own corner's cell Liberty (RVT, LVT and SLVT) and the SRAM views, which
are typical only, so paths through the SRAMs are estimates at every corner.
The timing models read ``build/handoff_work/views.sdc``, which make writes
from ``constraints/issue_engine.sdc`` without its one ``set_driving_cell``
line.

Parasitics
----------

Each corner takes ``parasitics/CORNER.spef`` from a sign-off run when that file
is newer than the final DEF, and ``final.spef`` from the final stage
otherwise. ``HANDOFF_SIGNOFF_DIR`` names the run (default
``build/signoff/issue_engine``). The default run had no sign-off output, so
the views in ``build/handoff`` were built on ``final.spef``. A second build
used the sign-off run in ``build/layout/signoff_final``, whose extraction also
counts via resistance. Its three corner files are one extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final.spef``
     - sign-off's extraction
   * - SS setup / hold slack in the session
     - 50.9 / 25.1 ps
     - 54.7 / 24.4 ps
   * - TT setup / hold slack in the session
     - 205.9 / 14.9 ps
     - 207.6 / 10.0 ps
   * - FF setup / hold slack in the session
     - 269.0 / 6.0 ps
     - 266.8 / 2.6 ps
   * - ``core_clk`` minimum period, SS / FF
     - 1060.1 / 725.6 ps
     - 1046.0 / 720.8 ps
   * - ``fabric_clk`` minimum period, SS / FF
     - 623.5 / 353.4 ps
     - 614.4 / 350.2 ps
   * - slowest clock-to-output (``dp_action_word[221]``), SS / TT / FF
     - 1443.2 / 1224.5 / 1096.7 ps
     - 1443.2 / 1227.8 / 1101.9 ps

The session slacks come from the views' constraints and are not sign-off's.
Sign-off's slack check on the same layout read 65.2 ps of setup and 5.0 ps of
hold.

Check
-----

``scripts/check_handoff.py`` passed on both builds::

    check_handoff: netlist has 870 ports
    check_handoff: abstract has 870 signal pins on M4 M5 M6 M7 and supply pins VDD VSS
    check_handoff: core_clk minimum period 725.6 ps at FF, 1060.1 ps at SS
    check_handoff: clock-to-output at FF is at most 0.76 of SS over 747 outputs
    check_handoff: searched 8 views for fakeram7_256x256
    check_handoff: PASS

It requires every file to be present and non-empty, the abstract's signal
pins to equal the netlist's ports with their directions, the supply pins to
lie on M9 alone, every model to carry the ports with their directions and
``core_clk`` and ``fabric_clk`` as clock pins, every output to be faster at FF
than at SS, each clock's minimum period to be shorter at FF than at SS, and
no view to name ``fakeram7_256x256``. ``make test-check-handoff`` removes
``dp_action_valid`` from a copy of the abstract, and the check failed on it
as it must.

Two corners in one session
--------------------------

To see the trap that the per-corner sessions avoid, an FF model was written
from a session with both SS and FF loaded. With the corner named, its
clock-to-output arcs were the FF ones, but both clocks kept the slow minimum
period (1046.0 ps for ``core_clk`` against 720.8 ps from an FF session alone).
A top would then read the block's clock limit at the wrong corner. The check
compared only clock-to-output at first and passed that model, so the
minimum period comparison was added, and the check now fails it::

    check_handoff: core_clk minimum period 1046.0 ps at FF, 1046.0 ps at SS
    check_handoff: FAIL, core_clk has a minimum period at FF no shorter than at SS

An FF model written from ``constraints/func.sdc``, driving cells included, was
identical to the one from ``views.sdc``. The 25 ps that a driving cell on the
clock port adds elsewhere was not seen here, and the filter is kept to avoid it.

Caveats
-------

The timer warns that a model leaves out exceptions with ``-to``, which here
are the 1,111 ps bound and the hold cut on ``scan_out``. A top must set its
own bound on those outputs.

``issue_engine.sdc`` holds the port budgets against a register clock pin
inside the block (``-reference_pin``), as the constraints measure them. A top
that reads it needs the block's netlist, because the timing model alone has
no such pin.

Not run: reading the views into a top, sign-off's checks of the abstract and
models, and a comparison of the abstract with the GDS. The obstruction on M9
covers the supply pins, and no top grid has yet been joined to them.
