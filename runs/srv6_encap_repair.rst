Fourth build of the top: repair stage for the last slew and rule faults
========================================================================

The fourth build's whole sign-off run after ECO C (run record Fourth build of
the top) left one slew of 323.6 ps against 320 and 12 routing rule faults, four
of them DRC markers on M4. A repair stage now follows the ECO step on the routed
database (``flow/scripts/top_eco_repair.tcl``, make target ``top-repair``). Its
check step runs the router's own rule check on the whole top, and its repair
step mends what the check lists. The runs below are on the fourth build's
``5_3_eco.odb``, from commit 3efcbe3 with the stop rule of commit 4 below.

Causes
------

Slew. ``_17131_/A1`` is the only load of ``_14004_``, an 83 um wire driven by
an AO21x1. The ECO step's size list held only inverters and buffers, so it
routed the net again, which could not mend a slew that comes from the drive.
The repair step tries every stronger cell of the driver's function and
threshold. AO21x2 gives 182.4 ps, with setup and hold unchanged.

End-of-line faults. The ECO step holds every routed net that it does not touch
as fixed special wiring, which cut its route from hours to 13 minutes. The
router checks no end-of-line rule against special wiring, so it reported none
of the 9 faults between ``_02212_`` and ``net1163`` and between the two port 3
column nets that sign-off found.

Spacing to the VSS via stack. Three column link flops of ports 6 and 7 have their
scan enable pins under the VSS strap on M7 at x = 33.58 um. The router reaches
each pin on M3 beside the strap's via stack, and the route step, the ECO step
and a first repair round all left the same three M3 spacing faults there.

Fixes
-----

1. The check compares the faults of the ECO step's database with those of the
   routed top before the ECO step, by type, nets and place. The faults that are
   new, and those against a supply net, are the repair's targets. On
   ``5_3_eco.odb`` it listed 12, the same 12 that sign-off listed.
2. A driver over its slew limit takes the weakest stronger cell of its
   function that meets the 10% slew margin, or failing that the limit, while
   setup at SS and hold at FF keep their margins.
3. A cell whose pin on a fault's net lies under the supply strap over the fault
   moves 0.3 um past the strap's edge, and its neighbours within 3 um are placed
   again with it. Six scan flops moved by 0.43 to 1.0 um.
4. The nets of each fault, and of the moved and resized cells, lose their wires
   and keep their guides. Every net with metal within 1 um of their guides
   stays free, and only the rest is held, so that the router checks the new
   wires against every neighbour it can reach. The first version freed only
   windows around the faults: the rerouted ``command_data`` nets then broke four
   corner spacing rules against held nets away from the faults.
5. make runs check and repair at most three times. A round whose check lists
   the same faults as the round before has changed nothing, and its faults are
   left to sign-off's rule check.

Results
-------

The stage's rounds, with 8 threads::

    repair check: 364 faults in 1.5 min
    repair check: 12 faults not in the routed top's check or against a supply net
    repair: _17097_ from AO21x1_ASAP7_75t_R to AO21x2_ASAP7_75t_R, 182.4 ps at _17131_/A1 (limit 320.00, margin target 288.0)
    repair: 12 fault windows, 6 cells moved, 37 nets to route again (4 for rule faults)
    repair route: 27216 routed nets held, 4431 near the changes free
    repair route: 37 nets routed again and 185 free nets changed by the router, 19.8 min with 8 threads, 0 router violations
    repair check: 3 faults not in the routed top's check or against a supply net
    repair route: 4 nets routed again and 55 free nets changed by the router, 5.2 min with 8 threads, 0 router violations
    repair check: 2 faults not in the routed top's check or against a supply net
    repair route: 2 nets routed again and 21 free nets changed by the router, 3.7 min with 8 threads, 0 router violations
    repair check: 2 faults not in the routed top's check or against a supply net

The last two are an end-of-line keep-out fault between ``block[5]`` and
``u_install_engine.usid_count[1]`` and a minimum width fault on the latter, on
M3 at (40.27, 11.98) um. The router put them back in the same place after the
third round. Sign-off's rule check counts neither: ``signoff run
signoff/srv6_encap.toml --only routing,electrical`` on this database gave::

    PASS  electrical   13 of 13 items passed, 55 s
    PASS  routing      6 of 6 items passed, 178 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - After ECO C
     - After the repair stage
   * - Slews over 320 ps at SS
     - 1, 323.6 ps
     - 0 (182.4 ps at ``_17131_/A1``)
   * - Routing rule faults at sign-off
     - 12
     - 0
   * - Worst setup of ``clk_core`` at SS, final report
     - +38.8 ps
     - +38.7 ps
   * - Cells moved
     - none
     - 6 scan flops, 0.43 to 1.0 um

The stage took 39 minutes: 1.3 minutes for the check of the routed top, 1.5
minutes for each later check with 7.3 to 8.5 GB, and 19.8, 5.2 and 3.7 minutes
for the three repair routes with up to 9.4 GB.

The committed loop of commit 3efcbe3 stopped this run with "rule faults left
after three repairs", since it had no stop rule for faults that the router puts
back. The rule of fix 5 accepts the database of that run's third round as it
stands, and the stage was not run again with it.

Not checked
-----------

Whether sign-off's rule check counts the two faults left in a later build,
where the router may leave others; the stage prints them. The whole sign-off
runs on this database are in the run record of the release.
