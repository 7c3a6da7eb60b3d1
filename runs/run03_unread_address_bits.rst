Run 3: unread address bits stop the clock tree stage
====================================================

The clock tree stage checks that every timing endpoint is constrained. With the AXI slave that
ignored the byte offset, it stopped:

::

    [ERROR STA-9764] check_setup: 4 unconstrained endpoint(s), first s_axi_araddr[0].

Bits [1:0] of ``s_axi_awaddr`` and ``s_axi_araddr`` were read by nothing, and the specification
left unaligned addresses open. The interface specification now says that an address whose bits
[1:0] are not zero completes with SLVERR and changes nothing, and the slave decodes them so
(commit d20ef1c). The tree itself was the same as in run 2 (core_clk skew 68.3 ps, insertion 207
to 275 ps at SS), since the stage is repeatable.
