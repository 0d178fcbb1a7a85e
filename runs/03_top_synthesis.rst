T0: top synthesis misses by 2.07 ns in the loop engine
======================================================

The first synthesis of ``madoc_trk`` with the groups as black boxes counted 26,190 cells and a worst slack of -2.07 ns:

::

    Endpoint u_loop_engine.u_cordic.x[25]/D, slack -2.0689
    Startpoint u_loop_engine.magnitude_run[0]/CLK
    26 cells in series, arrival 9.10 ns, required 7.03 ns

The CORDIC took its start operand straight from the tap registers through the run select and the magnitude fold of a 26-bit tap, and the first rotation's adder followed in the same cycle. The operand is now registered and the rotation starts a cycle later, which adds three cycles to a service. The loop engine's unit bench passed 156 of 156 checks afterwards. The next synthesis (26,906 cells) still read -1.79 ns with ideal clocks and fan-out wire loads, now on the multiplier's partial products:

::

    Endpoint u_loop_engine.u_multiplier.partial_low[28]/D, slack -1.7878
    Startpoint u_loop_engine.u_multiplier.operand_b[2]/CLK

Synthesis sizes for its own wire estimate, and placement with timing repair closed these paths (run T2, +0.31 ns), so the RTL was left as it is. The multiplier's first stage is the place to add a register if routed timing falls short.
