.. ============================================================================
.. r06_static_drop.rst : static drop
.. ============================================================================

=================================================
R06 Static drop: the activity behind the estimate
=================================================

Run: the final stage of the first full pass, then scratch sessions on
build/txpe/final/final.odb at the typical corner, 2026-12-21 09:50 to 10:10.

With the timer's propagated activity (0.1 at the inputs, propagated through
the logic) the final stage read 227 mW and a drop far over the limit:

.. code-block:: text

   VDD   0.699 V   87.99 mV   12.58 %
   VSS   0.699 V   94.09 mV   13.46 %

The drop was not spread over the grid but in spots in the multiply channel
between the coefficient banks (x 80 to 100 um, y 0 to 60 um); the average
drop was 11 mV. The worst instances were plain AND, AO and XOR gates of the
multipliers at 30 to 57 uW each, about 70 transitions a cycle, which the
propagation of densities gives in deep arithmetic cones and no real signal
does. A sweep of layer resistances (each layer group set to nearly 0 in
turn) moved the worst drop only from 79 mV to between 44 and 78 mV, so no
single layer of the grid was the cause.

Decision: the final stage takes every signal net to switch every other cycle
(set_power_activity -global -activity 0.5), the most that random data gives
without glitches, with clocks on every edge and each SRAM at the power that
the specification gives (1.6, 1.1 and 2.4 mW). The grid is unchanged.

.. code-block:: text

   Estimate                       total     VDD drop          VSS drop
   propagated activity            207 mW    79 mV, 11.3 %     not run
   0.5 transitions a cycle        67 mW     15.5 mV, 2.22 %   not run
   final stage, commit a233a78    92 mW     15.7 mV, 2.25 %   16.1 mV, 2.30 %

(Total is the solver's, with the SRAM powers replacing their Liberty figure.)

Unchecked: the sign-off ir check, which takes its power from a gate-level
run of the workload, was not run in this pass (it needs the power check and
the gate-level simulation). Until it runs, the drop figures are estimates.
