R25: release run, hand-off views and full-rate power of release 2.1
===================================================================

All three ran in the clean clone of R24 on R24's layout, after the commits
that record its figures (12fde80) and set the view sessions' timer
(f447c16); neither changes the layout.

Release run
-----------

``signoff run signoff/feu_900.toml --release --out
build/signoff/release_2_1`` ended with exit 0 after 20.5 minutes.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS feu_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Power at the full factor rate
-----------------------------

``signoff run signoff/feu_900_full_rate.toml --only power`` counted the
activity from 6,165 to 15,640 ns of the workload run, between the ends of
its 10th and 30th factor records, twenty factor periods with no pose load or
drain: 45.97 mW (registers 7.25, clock network 4.40, logic 7.69 mW), against
44.77 mW over the whole run.

Hand-off views
--------------

The first ``make views`` on this layout failed its model check in all six
models on one arc, the hold arc of ``rst_n`` for a falling input: 206.75
against 201.06 ps at SS, 167.28 against 163.53 ps at TT and 143.36 against
140.69 ps at FF. The netlist's path ends at ``u_front.s2_valid`` through
B1 to Y of the AO33 ``u_front._13122_`` (36.7 ps). The layout tool's
``report_dcalc`` of that cell gives each conditional arc from B1 a
correction for inputs that carry one signal and switch together, of 1.2 to
17.8 ps by arc, and the model writer pairs those corrections with other arcs
than the timer does. With the view sessions timing such inputs one by one
(``tools/views_timer.tcl``), as the sign-off's timer does, the arc agrees
exactly (200.87 ps), and the second ``make views`` passed:

.. code-block:: text

   check_views lef: PASS
   check_views sdc: PASS
   check_views arcs feu_ss.lib: 2572 port arcs agree with the netlist within 2 ps or 0.5%
   ... (tt, ff, shift ss, tt and ff the same, 2580 arcs in shift)
   integration_tables: doc/integration_tables.rst matches the inputs
   views-negative: 26 passed, 0 failed

The largest difference between a model and the netlist is 0.9 ps. The arc
that failed in 2.0, the setup arc of ``lite_rst_n`` for a falling input, is
497.94 ps in both at SS. On 2.0's own layout (the rebuild of R21), the SS
func model written and checked with the same setting gives that arc 303.94
ps in both, where 2.0's model gave 308.69 ps, and all 2,572 arcs pass; so
2.0's miss had the same cause.

What was not run
----------------

No chip top was built on the views. Of 2.0's models only the SS func model
was written again with the new timer setting, for the check above; 2.0's
release set is not rebuilt with it.

CI
--

``.ci/run`` from a clean clone of 507c261 with an empty HOME ended with exit
0 after 20.3 minutes; its routed DEF equals R24's (sha256 ebd9fb4c...). The
later commits change documents and records only.
