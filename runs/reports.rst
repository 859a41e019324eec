Own reports on the routed partition
===================================

These come from our own scripts (``make gray-table clock-tree-report
REPORT_LEVEL=ffc_stripe``) on the netlist and the extracted parasitics of the
first sign-off run of stripe-bands, before the ECO stage existed. They time the
partition alone, so the core clock figures leave out the top's trunk; the flat
figures across the hierarchy need the top's sign-off run, which had not been
made when these were written.

Gray pointers
-------------

Launch clock pin to the first synchronizer's D, clock latency left out::

    partition    bus    corner bits    min_ns    max_ns spread_ns  result latest launch flop
    ffc_stripe   write  slow      6     0.376     0.418     0.041  pass   u_buffer.u_capture.write_pointer[5]_reg
    ffc_stripe   read   slow      6     0.355     0.503     0.148  pass   u_buffer.read_gray[5]_reg
    ffc_stripe   write  fast      6     0.157     0.177     0.019  pass   u_buffer.u_capture.write_pointer[5]_reg
    ffc_stripe   read   fast      6     0.148     0.214     0.066  pass   u_buffer.read_gray[5]_reg

Every partition is the same routed block, so the four partitions of the top
have these figures for their own wiring.

Clock trees in the partition
----------------------------

Nominal latency of the rising edge from the partition's clock pin::

    clock      corner   flops  earliest insertion      skew      limits  result
    core_clk   slow      3416     1.938     2.424     0.486   5.1 / 0.8  pass
    lane_clk   slow       749     1.312     1.430     0.118   4.6 / 0.5  pass
    core_clk   fast      3416     0.837     1.101     0.264   5.1 / 0.8  pass
    lane_clk   fast       749     0.550     0.632     0.082   4.6 / 0.5  pass

    clock      corner   srams  earliest    latest    from mean
    core_clk   slow         6     1.918     2.201       -0.234

The SRAM clock pins, tapped two levels above the leaves, clock 0.23 ns ahead of
the flip-flops' mean, less than the plan hoped for.

Utilization
-----------

``make utilization`` on the routed partition: 656,856 um\ :sup:`2` of standard
cells in 1,148,350 um\ :sup:`2` of core less SRAMs, 57.2% against 52%
(accepted 47% to 54%), so the check fails. ``doc/specification.rst`` derives
the outline that brings it back to 52%.
