Scan hookup before stitching
============================

The scan stage swaps every flip-flop for its scan twin with ``scan_replace``,
ahead of the power grid. The chains are stitched by location after placement,
in a later step.

What was run
------------

On the stand-in netlist (the real elastic buffer with simplified units), the
global placement stage stopped on its own ``check_setup``::

    Warning: There are 1736 unconstrained endpoints.
      entry[0]_reg/SCD
      entry[0]_reg/SCE

``scan_replace`` leaves the scan data and enable pins of the new flops
unconnected.

Fix
---

The scan stage now connects every scan enable to the ``scan_en`` port, as in
the final chains, and every scan data input to the flop's own Q, which adds no
wire. Each chain is one flop long: ``scan_in[k]`` feeds the scan input of one
flop on the chain's clock, and that flop drives ``scan_out[k]`` in place of the
tie in the RTL. The chain clocks are listed in ``scan_chains`` of each level's
``config.tcl``. No chain ends on a synchronizer stage. The ports are then
timed, and the partition's timing views have arcs on them, which the top needs.

The stitching step must disconnect the self loops before it builds the chains.

A first version also removed the tie cell that drove ``scan_out``. Synthesis
makes one tie cell for all constant zeros, so 746 SRAM inputs were left
floating, and ``check_setup`` stopped the next stage on them. The tie is now
removed only when ``scan_out`` was its sole load.

.. list-table::
   :header-rows: 1

   * - version
     - unconstrained endpoints at global placement
   * - scan_replace only
     - 1736
   * - with hookup, shared tie removed
     - 746
   * - with hookup
     - 0
