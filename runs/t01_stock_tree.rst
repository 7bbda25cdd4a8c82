t01: a first look at the stock clock tree
=========================================

The clock tree is a later stage, but we ran the flow's stock tree once on
the placement of p12, without any of the project's own settings, to see
what the next stage starts from. It took 184 s.

::

    Clock net "core_clk"  Latency 305.8 - 373.6 ps, skew 67.9 ps, largest slew at a register 32.9 ps
    Clock net "reg_clk"   Latency 386.0 - 387.5 ps, skew 1.5 ps
    Found 996 endpoints with hold violations.  Inserted 10091 hold buffers.
    worst slack -206.62 (u_axi.w_data_q[301] to m_axi_wdata[301])

Both insertion delays are under their limits (380 and 450 ps), with the
clock wires at the platform's default estimate.

The worst paths are the output ports. The SDC counts port delays from the
mean clock arrival only once it is read again with the tree built, and
the stock flow does not read it again, so the ports were timed against an
ideal clock edge after a propagated launch. The next stage must source the
SDC after the tree, as the constraints expect, before its repair.

The 10,091 hold buffers are the SRAM inputs' 50 ps of hold met with
buffers, which the plan meets instead by tapping the SRAM clocks about
30 ps early. The tree stage has to build that, and then remove the hold
buffers that setup repair put in during placement.

Nothing here is kept: the run shows the starting point of the tree stage,
not a result of it.
