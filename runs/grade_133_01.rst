Run grade-133-01: route-10 timed at 7.5 ns
==========================================

Route-10, the routed database of release 1.5 and 1.6, was timed at the
133 MHz grade's ``clk_core`` period of 7.5 ns without building anything. We
read its final database and the flow's extraction at the slow corner with
``constraints/func.sdc`` (5% derates, 0.25 ns setup uncertainty, the crossing
bound of the grade) and grouped every endpoint under +1.5 ns by its start and
end register, with bit and generate indices folded::

   CORE_PERIOD_NS=7.5   openroad -exit scripts/grade_timing.tcl
   CORE_PERIOD_NS=8.333 openroad -exit scripts/grade_timing.tcl

Sign-off's own timing of the same database with the grade's configuration
agrees on the worst path::

   signoff run signoff/launeddas_wbd_133.toml --only timing
   fail setup/func/slow_1p08V_125C: -0.40895 ns (at least 0),
     u_slice_input/tag1_bank_rounding[0]_reg/Q to u_mode_filter/operand_im[10]_reg/D;
     63 of 6518 endpoints miss, by 7.343 ns in all

At 8.333 ns the same command gives +0.424 ns, the release figure, so the
constraints that now take the period from the configuration time route-10 as
before.

Classes
-------

Each class loses exactly the 0.833 ns of the shorter period, since nothing
else changed. The classes under +0.5 ns at 7.5 ns (the flow's own timing of
``scan_en``, which sign-off holds by case analysis, left out):

========================================================================  =====  ========  ========
Class (start -> end)                                                      Ends   8.333 ns  7.5 ns
========================================================================  =====  ========  ========
``tag1_bank_rounding`` -> ``u_mode_filter/operand_im``                    16     +0.424    -0.409
``tag1_bank_rounding`` -> ``u_mode_filter/operand_re``                    16     +0.506    -0.327
``u_mode_filter/filter_mode`` -> ``gain_re``                              21     +0.672    -0.161
``u_mode_filter/filter_mode`` -> ``gain_im``                              21     +0.706    -0.127
``tag1_bank_rounding`` -> ``u_projection/amplitude``                      79     +0.718    -0.115
``u_slice_input/position`` -> projection lane ``accumulator``             83     +0.821    -0.012
``operand_tap_re`` -> ``product_rr`` (mode filter MAC)                    19     +0.864    +0.031
``g_bank[*].projection_shift`` -> ``u_projection/amplitude``              15     +0.879    +0.046
``u_slice_input/tag2`` -> ``u_kick_output/kick_data``                     14     +0.911    +0.078
``operand_tap_re`` -> ``product_ir``                                      19     +0.936    +0.103
resynthesis lane ``coefficient_q`` -> ``product``                         88     +0.945    +0.112
``u_slice_input/position`` -> ``operand_tap_im``                          12     +1.044    +0.211
``u_mode_filter/sum_mode`` -> ``filter_re``                               15     +1.052    +0.219
``u_slice_input/tag2`` -> ``clipped_slice``                               1      +1.159    +0.326
``u_mode_filter/sum_mode`` -> ``filter_im``                               16     +1.194    +0.361
``operand_tap_im`` -> ``product_ri`` / ``product_ii``                     19/19  +1.242    +0.409
========================================================================  =====  ========  ========

The class report keeps each endpoint's worst path, so a class that ends
where a worse one ends is timed by its own start and end points as well:

============================================================================  ========  ========
Named class                                            8.333 ns               7.5       ns
============================================================================  ========  ========
projection lane multiply (``slice_q``, ``coefficient_q`` -> ``product_q``)    +1.608    +0.775
projection lane accumulate (``accumulator``)                                  +0.821    -0.012
resynthesis lanes                                                             +0.945    +0.112
resynthesis tree                                                              +2.411    +1.578
amplitude register                                                            +0.718    -0.115
mode filter operands                                                          +0.424    -0.409
gain registers                                                                +0.672    -0.161
kick data                                                                     +0.911    +0.078
============================================================================  ========  ========

Macro paths
-----------

No macro read fails at 7.5 ns, so no read asks for a larger offset:

==========================  ========  ========  ===========  ==============================================
Macro (read from A_DOUT)    8.333 ns  7.5 ns    more offset  worst endpoint
==========================  ========  ========  ===========  ==============================================
``u_history_a``             +1.189    +0.356    none         ``u_mode_filter/operand_im[7]``
``u_history_b``             +1.184    +0.351    none         ``u_mode_filter/operand_re[0]``
``u_proj_basis_a``          +2.794    +1.961    none         lane 3 ``coefficient_q[3]``
``u_proj_basis_b``          +2.204    +1.371    none         lane 4 ``coefficient_q[7]``
``u_resyn_basis_a``         +2.841    +2.008    none         resynthesis lane 3 ``coefficient_q[7]``
``u_resyn_basis_b``         +2.124    +1.291    none         resynthesis lane 5 ``coefficient_q[3]``
==========================  ========  ========  ===========  ==============================================

The register-to-macro paths keep at least +3.9 ns:

==========================  ========  ========  ==================================================
Macro (into its inputs)     8.333 ns  7.5 ns    worst path
==========================  ========  ========  ==================================================
``u_history_a``             +4.780    +3.947    ``u_history_b/write_q`` -> A_MEN
``u_history_b``             +5.157    +4.324    ``u_history_b/write_q`` -> A_MEN
``u_proj_basis_a``          +5.687    +4.854    ``read_q`` -> A_MEN
``u_proj_basis_b``          +5.653    +4.820    ``table_address[0]`` -> A_BM[25]
``u_resyn_basis_a``         +5.618    +4.785    ``table_data[22]`` -> A_DIN[22]
``u_resyn_basis_b``         +5.051    +4.218    ``table_address[0]`` -> A_BM[44]
==========================  ========  ========  ==================================================

What it decided
---------------

* Four of the failing classes start at a bank bit or a mode field and pass
  through a bank multiplexer into arithmetic: the rounding copies of the bank
  bit into the lanes' barrel shifters and on through the amplitude register or
  ``amplitude_first`` to the operands, and ``filter_mode`` with the gain copies
  of the bank bit into the gain multiplier. ``projection_shift`` to the
  amplitude register and ``tag2.bank`` to the kick rounding are the same
  pattern with a few tens of picoseconds left. Each field is taken out of its
  bank into a register of its own once per bucket, at no latency:
  ``rounding_shift`` per mode and ``kick_shift`` at ``tag_load``, and
  ``filter_gain`` when the filtered amplitude loads.
* The projection-lane class that fails is the accumulate, not the multiply.
  Its start is the slot position compare that clears all eight accumulators,
  and ``accumulate_clear`` is now a register loaded one edge ahead from the
  next slot position. The lane multiply itself keeps +0.775 ns. No basis read
  is near failing, so a larger basis offset would act on no failing path, and
  the offsets stay as planned.
* The mode filter MAC multiply (+0.031 ns) and the resynthesis lanes
  (+0.112 ns) are register-to-register multiplies with no bank field in
  front. They are left to synthesis at 7.5 ns and to placement and repair,
  and are watched at each stage.
