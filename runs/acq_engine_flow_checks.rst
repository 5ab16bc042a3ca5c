Top flow checks at global placement
===================================

``make ci-top`` runs the flow checks on the globally placed top in the flow,
func and shift modes. Macros are fixed, legal and apart, and VDD, VSS, VDDA and
VSSA each pass ``check_power_grid``. The constraints fail in all three modes
(17 faults in flow mode)::

    FAIL constraint warning: [WARNING STA-1554] flow/constraints/acq_engine.sdc line 112, 'u_rf/pll_lock' is not a valid start point.
    FAIL unconstrained endpoint core_clk_o
    FAIL unconstrained endpoint scan_out_o[4]
    FAIL unconstrained endpoint u_corr0/core_rst_ni
    FAIL unconstrained endpoint u_node.u_lock_sync.stage1_q$_DFF_PN0_/D
    FAIL register with several clocks: u_bcast.fan_data_q[0]$_DFF_P_/CLK, ...

The macro's ``pll_lock`` has no arc, so the bound from it matches nothing and
the lock synchronizer's first stage is unconstrained. The partitions' reset
pins have no check in the abstract's Liberty, and ``scan_out_o[4]`` to ``[7]``
come straight from the partitions, whose func-mode views have no scan arc.
In func and flow mode 1,698 core registers see two clocks. Deleting
``ring_clk`` in a test session clears it, although the core clock mux's ``A1``
arc is disabled by the case analysis on ``scan_mode_i``. In shift mode the
sample pin registers and the sample link synchronizer are unconstrained, since
the macro's clocks are held at 0. These are left to the constraints and the
partition's views; the check is meant to fail until they are fixed.

3,998 scan pins wait for the chains, which are stitched after placement.
