R22: first routed pass of release 2.1
=====================================

The netlist of R21's second step (fee2a6b) was taken through the clock
trees, routing and the routing ECO with ``make gds``, and the sign-off was
run on it for ``slack,electrical,clocks,power,ir`` only, with its own output
folder. The power table below comes from that run's per-instance power
(``make power-table``).

Layout
------

The flow's own final timing was +25.6 ps of setup and +4.9 ps of hold; the
sign-off gave +37.1 ps of setup at SS and +10.2 ps of hold at FF, in both
modes, and passed electrical (13 of 13) and clocks (16 of 16). The routing
ECO took 325 of 1,541 hold buffers behind the input ports out. The core tree
came out at 338.5, 367.4 and 389.2 ps at SS (earliest, mean, latest; within
28.9 ps of the mean) and the lite mean 8.1 ps after the core mean, with the
SRAMs 29.3 to 86.4 ps ahead of the mean. The static drop fell from 1.91% to
1.07% (7.5 mV), since the SRAMs draw far less.

Power
-----

The block drew 44.37 mW at TT on the workload, against 73.56 mW in release
2.0 (R19, measured again on R21's rebuild), which meets the 55 mW goal. The
cells other than the SRAMs drew 17.73 mW, within the plan's 20 mW.

.. list-table:: Power by kind (mW, TT, workload)
   :header-rows: 1

   * - Kind
     - 2.0 (R19)
     - 2.1 (R22)
   * - SRAM internal power (clock pins)
     - 24.195
     - 0.341
   * - SRAM leakage and pin switching
     - 1.301
     - 1.303
   * - SRAM, the configured 2.5 mW each
     - 25.000
     - 25.000
   * - Registers
     - 10.690
     - 6.820
   * - Clock network
     - 5.391
     - 3.840
   * - Logic
     - 6.984
     - 7.070
   * - Total
     - 73.561
     - 44.373
   * - Total without the SRAMs' internal power
     - 49.366
     - 44.032

.. list-table:: Power by unit (mW, TT, workload; SRAMs with their configured part)
   :header-rows: 1

   * - Unit
     - 2.0 (R19)
     - 2.1 (R22)
   * - Accumulator
     - 23.391
     - 11.394
   * - Factor buffer
     - 20.221
     - 10.585
   * - Pose store
     - 10.167
     - 5.285
   * - Hessian former and operand register file
     - 7.559
     - 7.510
   * - Front end
     - 3.478
     - 3.379
   * - Outbound port
     - 0.836
     - 0.079
   * - CSR
     - 0.326
     - 0.040
   * - Inbound port
     - 0.020
     - 0.026
   * - Top level and cells added by the layout
     - 7.563
     - 6.074

The SRAM gates took 23.9 mW, the accumulator's held loop stages 2.7 mW of
register power, the outbound port's gated FIFO and assembly words 0.8 mW,
and the clock network 1.6 mW as the gated branches stop. The Hessian
former's registers (4.9 mW) are pipeline registers that load in 98.4% of
the cycles behind the pipeline gate, so gating gives nothing there; its
datapath runs through every cycle of a factor period. The accumulator's
SRAMs clocked in 2.5 to 3.5% of the cycles, the factor buffer's in 0.4% and
the pose store's in 0.5%.

Mutants
-------

``signoff run signoff/feu_900.toml --only lock,design,bench,coverage,mutants``
on fee2a6b caught 22 of 30 (bar 26) and 16 of 20 in control. The note said
that survivors were not tried for equivalence because the prover could not
model a memory cell. Its log showed why: synthesis read the accumulator's
``old_word``, an array written under three gated clocks, as one memory with
several write clocks and left it unmapped. With each adder's old word a
register of its slot (d24887e) the proofs ran: 29 of 30 caught, 7 proved
equivalent and 2 set aside, and 18 of 20 in control. The survivors are 8
(``full`` stuck in the inbound port's next-full term; by reading the RTL,
while the factor buffer is full the port's head and spare entries still
hold what it accepts, so only the rise of ``s_axis_tready`` moves), 93 and
108, of the kinds already on the pending list.

What was not run
----------------

This layout was not signed off as a whole; drc, lvs, equivalence and the
gate-level runs were left to R23 and R24.
