Release 2.0, spare rows (stopped)
=================================

Run 23 repeats run 22's layout with commit 920969d, whose spare script puts
the south kits' rows on whole rows below the macro row. It was a clean clone
of 920969d with an empty build folder, and one ``make signoff
SIGNOFF_FLAGS=--record`` started at 03:34 UTC. It was stopped at 06:48 UTC
in the leakage stage, because its ECO route ended with router violations and
the session's time was running out. No figure of this run is used elsewhere.

Placement has every south spare cell below the macro row, which was checked
on ``4_place.odb`` with the rule of the floorplan check (112 cells, none with
its top above 10.416 um). Synthesis, the clock tree and its repair gave the
same figures as run 22 (setup +1.54 ps, hold +7.81 ps after repair).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 22
     - Run 23
   * - global route, setup and hold
     - +0.91 ps, +14.13 ps
     - -7.23 ps (TNS -25.2 ps), +14.94 ps
   * - routed setup at SS, hold at FF, before the ECO
     - +19.30 ps, +8.35 ps
     - +6.00 ps, +6.60 ps
   * - ECO repair
     - nothing to repair
     - one cell for setup (+14.81 ps), one for hold (+9.43 ps), 4 nets
   * - ECO route
     - not needed
     - two attempts stopped on pins without access (DRT-1231) at SI pins
       of gather-buffer flops; the third ended with 69 markers
   * - clock-slew stage
     - no swap, 32.13 ps
     - no swap, 35.03 ps

The worst setup endpoints before the ECO were ``u_miss.line_wdata[193]``,
``[192]``, ``[129]`` and ``[128]`` (6.0 to 8.3 ps). The third ECO route's
markers were 50 metal spacing, 9 end-of-line keep-out, 7 shorts, 2
end-of-line spacing and 1 cut short, on M1 to M4. Most of them pair a signal
with VDD or VSS, and several lie on the gather buffer's group clocks, away
from the four nets that the repair changed.

The ECO stage counts the router's markers but goes on when there are some,
and so does the route stage. The flow went on to the clock-slew and leakage
stages with the 69 markers in the database. This is listed as a weakness.
The mend (stop on markers, and route the ECO's nets without disturbing the
rest) is not made yet.

What was not checked
--------------------

Run 23 reached no sign-off. Its final database, the floorplan check on it
and its views were not made.
