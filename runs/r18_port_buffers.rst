R18: port buffers at their pins
===============================

Run R17 found the hand-off models of R16's layout up to 7.2 ps off the
routed netlist, because three output buffers stood 10 to 21 um from their
pins and a timing model leaves the port net's wire out. Commit a9c1103
places every data port's buffer next to its pin at the repair stage, FIRM,
holds the port net, and keeps the hold repairs off the nets between a reset
and the ready outputs it gates (``doc/plan.rst``, Port buffers; design
review DR-16). The trial after R17 had shown that without the second part
the hold repair puts a buffer on ``rst_n``'s gate branch.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of a9c1103
with an empty build folder and ended with exit 0 after 2,246 s:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 407 s
   PASS  drc          3 of 3 items passed, 1800 s
   PASS  mutants      2 of 2 items passed, 1920 s
   SIGNOFF PASS feu_900: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone stood outside the folder beside which the lock lies, so the lock
check was not applicable there; the lock itself is unchanged and passes in
the working checkout and in R19. Every own check passed. Setup at SS, TT
and FF was +39.0, +155.2 and +171.5 ps, hold +30.0, +17.5 and +9.9 ps. The
reset gates kept their rule: the hold repair was kept off eight nets, and
the gate paths had +71.7 ps (``rst_n``) and +204.4 ps (``lite_rst_n``) of
setup at SS and +9.7 and +8.9 ps of hold at FF with no hold or delay cell.
All 639 buffered data ports kept their pins' places and no pin must move.
The figures were written to ``runs/signoff.csv``.

Models
------

``make views`` on the same layout (in the working build, whose routed DEF
and GDS equal the clone's: sha256 c1f448ce... and 36a5909d...) brought every
output, combinational and hold arc within 1 ps of the netlist in all six
models, where R17 had 17 arcs at SS outside 2 ps. One arc still fails, in
each mode and corner: the setup arc of ``lite_rst_n`` for a falling input,
which the model gives 5.98 ps (SS), 3.77 ps (TT) and 2.71 ps (FF) more than
the netlist.

Its cause was traced on R16's database, where the same arc was 6.14 ps off.
With the derates taken out of the constraints it stays (5.79 ps), and with
no parasitics at all it moves to the rising input (3.64 ps), so neither is
the cause. Cutting the reset's fanout cell by cell while rewriting the model
found the one endpoint whose setup the model overstates:
``u_csr.factor_error_copy[6]``, 9.5 ps above the netlist's own figure for
it. Assigning the netlist's delay to one arc on that path, B2 to Y of the
AO32 cell ``u_csr._3059_`` (64.28 ps), brought the model within 0.4 ps;
assigning the same arc's input slew changed nothing, and that arc is the
largest of the cell's conditional B2 arcs in the library at that slew and
load. So the layout tool's model writer takes a different delay for one
cell arc than the same tool's timer does, on the reset path into the
error-count copies. The model is pessimistic there (a larger setup
requirement on a port with about 950 ps of slack), so a top that uses it is
safe. The cause lies inside the tool and was not mended; the check stays
failing and the item is listed (README, section Hand-off views).

Clock tree
----------

The layout missed one target of the plan. The routed core tree spread from
304.2 to 358.7 ps about a mean of 322.4 ps at SS, so some registers came
36.3 ps after the mean, where the plan allows 30 (R16: within 18.3 ps). The
tree builder had answered the moved port buffers with a different tree
(1,969 buffers, R16 1,694): 33 of the front end's 32-register banks had a
buffer after their clock gate and a second level of leaf buffers, and came
20 to 36 ps after the mean. The lite tree stayed 2.9 ps ahead of the core
mean. Commit 2eb2389 takes the buffer after the gate out of such banks and
resizes late leaf buffers (R19), so R18's layout was not taken further; its
release run was started and stopped after the first checks.

Hold buffers
------------

Holding the port nets moved the inbound hold repair behind the input
buffers: 1,936 hold buffers (R16: 1,355), 22 of them on scan links.
