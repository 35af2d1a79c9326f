r40: base 1.2 with the AXI4-Lite reset mend, signed off
========================================================

``make signoff`` at commit 96bd4a1, in a separate checkout with the lock
beside it, built the base of release 1.2 from the RTL of 1cf76b3 (release 1.2's
RTL with the AXI4-Lite readies held low for core-bound transfers from the edge
at which the core enters reset) and the flow fixes of r39, and ran its whole
sign-off with ``--record`` at ``-j 4``. The own scripts and the port register
check ran on the same build.

Sign-off ended ``SIGNOFF PASS palmas_toe: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`` in 45 minutes. The own scripts
passed (``checks: 0 of 4 failed``) and so did the port register check with its
order check. ``runs/r40_signoff.txt`` holds the check lines, the figures line
and the worst items.

The readies and the reset stages
--------------------------------

On the flow's extraction the readies' setup from the falling-edge flop is
+165.9 to +174.2 ps at SS and their hold +49.9 ps at FF. The falling-edge flop
is clocked at 44 to 51 ps at SS and the core's first reset stage at 26 to 31 ps,
and the slave's first stages sample 283 to 287 ps (SS) and 165 to 168 ps (FF)
after the core's. The worst clock slew of the block, 50.3 ps at TT against
60, is at the falling-edge flop, whose buffer at the cfg_clk pin drives the
wire to it. Sign-off's clocks check passes with the two pin-clocked flops
listed as clocked apart; the core_clk port registers are within 20.3 ps of
the mean at SS (limit 43.5), and every ``fbus_in`` port has its buffer.

.. table:: Base 1.2 before and after the mend, sign-off's figures

   ================================== ============== ==============
   Figure                             r36            r40
   ================================== ============== ==============
   RTL                                dd828ba        1cf76b3
   synthesized cells                  79,638         79,762
   cells as placed                    99,791         99,522
   spare groups                       339            337
   standard-cell area                 15,828 um2     15,747 um2
   SLVT share                         11.96%         12.17%
   setup at SS                        +9.8 ps        +5.5 ps
   hold at FF, both modes             +3.4 ps        +1.9 ps
   port registers from mean, SS       26.7 ps        20.3 ps (limit 43.5)
   power of the sustained run         158.8 mW       158.6 mW
   static drop, VDD and VSS           1.34%, 0.89%   1.31%, 0.91%
   coverage, lines and branches       99.7%, 99.2%   99.7%, 99.1%
   mutants caught                     27/30, 19/20   27/30, 19/20
   ================================== ============== ==============

The worst setup path runs from ``u_flow_lookup.compare_key[11]`` to
``u_flow_lookup.duplicate`` (+5.5 ps), and the worst hold path from
``u_cfg_regs.data[2][16]`` to ``u_flow_cmd.command_data[80]`` (+1.9 ps at FF,
both modes). Coverage counts the unit bench's six runs as an extra bench, and
the design's own bench alone, which binds at a release, also reaches 99.7% of
lines and 99.1% of branches.

Not checked here: the 100 ps allowance on cfg_clk's duty cycle in the
integration notes is not timed, since the constraints take cfg_clk at 50%;
the margins above (165 ps of setup from the falling edge, 165 ps of sampling
order at FF) are its basis.
