.. Written by make g1066-gap (scripts/gap_paths.tcl and scripts/gap_table.py) from release
.. 1.4's final DEF and the flow's extraction, run 021. Do not edit.

Timing gap
==========

=====  ======  =====  =============  =========  =======  ========  ========
Mode   Corner  Check  core_clk (ps)  Endpoints  Failing  WNS (ps)  TNS (ps)
=====  ======  =====  =============  =========  =======  ========  ========
func   ss      setup  937            17930      294      -88.4     -7890.3
func   ss      hold   937            17924      0        25.6      0.0
func   ff      setup  937            17930      0        76.0      0.0
func   ff      hold   937            17924      0        12.0      0.0
shift  ss      setup  10000          7476       0        5298.1    0.0
shift  ss      hold   10000          7474       0        32.2      0.0
shift  ff      setup  10000          7476       0        5590.0    0.0
shift  ff      hold   10000          7474       0        12.0      0.0
=====  ======  =====  =============  =========  =======  ========  ========

Mode func
---------

func SS setup
~~~~~~~~~~~~~

========  =======  =======  ==========  ========  =========  ============
Unit      Class    Failing  Worst (ps)  TNS (ps)  Depth max  Depth median
========  =======  =======  ==========  ========  =========  ============
u_arb     reg2reg  70       -72.2       -2771.6   26         18.5
u_ctx     reg2reg  7        -57.9       -158.2    30         25
u_fetch   in2reg   43       -88.4       -1992.7   11         10
u_intake  reg2reg  1        -0.6        -0.6      25         25
u_parse   reg2reg  6        -19.8       -62.0     24         22.5
u_qstate  reg2reg  89       -60.4       -2176.8   30         24
u_split   reg2reg  3        -20.7       -37.7     25         25
u_stage   reg2reg  75       -28.7       -690.8    26         25
========  =======  =======  ==========  ========  =========  ============

func SS hold
~~~~~~~~~~~~

No endpoint fails.

func FF setup
~~~~~~~~~~~~~

No endpoint fails.

func FF hold
~~~~~~~~~~~~

No endpoint fails.

Mode shift
----------

shift SS setup
~~~~~~~~~~~~~~

No endpoint fails.

shift SS hold
~~~~~~~~~~~~~

No endpoint fails.

shift FF setup
~~~~~~~~~~~~~~

No endpoint fails.

shift FF hold
~~~~~~~~~~~~~

No endpoint fails.

Watched ports, func
-------------------

=================  ========  =====================================  =========  ============  ==========  =====
Port               Check     Endpoint                               Path (ps)  Allowed (ps)  Slack (ps)  Depth
=================  ========  =====================================  =========  ============  ==========  =====
``axi_arready``    SS setup  ``u_fetch.u_issue_gate.u_gate/ENA``    177.7      89.1          -88.4       8
``axi_arready``    FF hold   ``u_fetch.arvalid_q$_SDFF_PP0_/D``     64.0       30.4          33.5        6
``ctx_req_valid``  SS setup  ``u_ctx.u_cx1.u_macro/addr_in[0]``     316.7      349.7         33.4        8
``ctx_req_valid``  FF hold   ``u_ctx.u_cx1.u_macro/ce_in``          93.9       78.3          15.6        6
``sr_ready``       SS setup  ``u_split.done[14]$_SDFFE_PP0P_/D``    338.7      388.7         50.1        9
``sr_ready``       FF hold   ``u_split.split_busy$_SDFFE_PP0P_/D``  58.3       43.1          15.2        4
=================  ========  =====================================  =========  ============  ==========  =====

Worst port paths, func SS setup
-------------------------------

==========  =====  ===============  ============================================
Slack (ps)  Depth  Startpoint       Endpoint
==========  =====  ===============  ============================================
-88.4       8      ``axi_arready``  ``u_fetch.u_issue_gate.u_gate/ENA``
-75.3       7      ``axi_arready``  ``u_fetch.g_slot[1].u_slot_gate.u_gate/ENA``
-75.1       7      ``axi_arready``  ``u_fetch.g_slot[0].u_slot_gate.u_gate/ENA``
-55.3       10     ``axi_arready``  ``u_fetch.free_q[16]$_SDFF_PP1_/D``
-54.8       10     ``axi_arready``  ``u_fetch.free_q[18]$_SDFF_PP1_/D``
-54.4       10     ``axi_arready``  ``u_fetch.free_q[20]$_SDFF_PP1_/D``
-54.3       10     ``axi_arready``  ``u_fetch.free_q[23]$_SDFF_PP1_/D``
-54.1       10     ``axi_arready``  ``u_fetch.free_q[19]$_SDFF_PP1_/D``
-53.9       10     ``axi_arready``  ``u_fetch.free_q[22]$_SDFF_PP1_/D``
-53.4       10     ``axi_arready``  ``u_fetch.slot_discard_q[0]$_SDFFE_PP0P_/D``
-52.1       10     ``axi_arready``  ``u_fetch.free_q[21]$_SDFF_PP1_/D``
-51.8       10     ``axi_arready``  ``u_fetch.free_q[17]$_SDFF_PP1_/D``
-48.1       10     ``axi_arready``  ``u_fetch.free_q[24]$_SDFF_PP1_/D``
-47.7       10     ``axi_arready``  ``u_fetch.free_q[26]$_SDFF_PP1_/D``
-47.6       11     ``axi_arready``  ``u_fetch.slot_discard_q[1]$_SDFFE_PP0P_/D``
-47.5       10     ``axi_arready``  ``u_fetch.free_q[27]$_SDFF_PP1_/D``
-47.5       10     ``axi_arready``  ``u_fetch.free_q[31]$_SDFF_PP1_/D``
-47.1       10     ``axi_arready``  ``u_fetch.free_q[28]$_SDFF_PP1_/D``
-47.1       10     ``axi_arready``  ``u_fetch.free_q[30]$_SDFF_PP1_/D``
-46.9       10     ``axi_arready``  ``u_fetch.free_q[25]$_SDFF_PP1_/D``
==========  =====  ===============  ============================================

Worst bounded paths, func SS setup
----------------------------------

No such path fails.

Worst register paths, func SS setup
-----------------------------------

==========  =====  =======================================  =======================================
Slack (ps)  Depth  Startpoint                               Endpoint
==========  =====  =======================================  =======================================
-72.2       19     ``u_qstate.u_bank0.u_macro/rd_out[12]``  ``u_arb.pick2_succ[1]$_DFFE_PP_/D``
-62.4       17     ``u_qstate.u_bank3.u_macro/rd_out[27]``  ``u_arb.next[30]$_DFFE_PP_/D``
-62.2       17     ``u_qstate.u_bank3.u_macro/rd_out[27]``  ``u_arb.next[20]$_DFFE_PP_/D``
-60.8       18     ``u_qstate.u_bank3.u_macro/rd_out[27]``  ``u_arb.next[33]$_DFFE_PP_/D``
-60.7       18     ``u_qstate.u_bank3.u_macro/rd_out[27]``  ``u_arb.next[3]$_DFFE_PP_/D``
-60.6       18     ``u_qstate.u_bank3.u_macro/rd_out[27]``  ``u_arb.next[13]$_DFFE_PP_/D``
-60.6       18     ``u_qstate.u_bank3.u_macro/rd_out[27]``  ``u_arb.next[23]$_DFFE_PP_/D``
-60.4       27     ``u_qstate.s2_word[299]$_DFF_P_/QN``     ``u_qstate.u_bank0.u_macro/wd_in[126]``
-59.0       17     ``u_qstate.u_bank3.u_macro/rd_out[27]``  ``u_arb.next[10]$_DFFE_PP_/D``
-58.9       17     ``u_qstate.u_bank3.u_macro/rd_out[27]``  ``u_arb.next[0]$_DFFE_PP_/D``
-57.9       25     ``u_ctx.alloc_tag[2]$_DFF_P_/QN``        ``u_ctx.next_tag[3]$_DFFE_PP_/D``
-56.8       18     ``u_qstate.u_bank2.u_macro/rd_out[45]``  ``u_arb.pick2_succ[8]$_DFFE_PP_/D``
-56.7       22     ``u_arb.credit[13]$_SDFFE_PP0P_/QN``     ``u_qstate.u_bank3.u_icg.u_gate/ENA``
-55.3       18     ``u_qstate.u_bank0.u_macro/rd_out[12]``  ``u_arb.next[1]$_DFFE_PP_/D``
-54.5       18     ``u_qstate.u_bank0.u_macro/rd_out[12]``  ``u_arb.next[31]$_DFFE_PP_/D``
-54.2       18     ``u_qstate.u_bank0.u_macro/rd_out[12]``  ``u_arb.next[11]$_DFFE_PP_/D``
-53.2       18     ``u_qstate.u_bank0.u_macro/rd_out[12]``  ``u_arb.next[21]$_DFFE_PP_/D``
-53.1       17     ``u_qstate.u_bank3.u_macro/rd_out[27]``  ``u_arb.pick2_succ[3]$_DFFE_PP_/D``
-51.9       18     ``u_qstate.u_bank0.u_macro/rd_out[66]``  ``u_arb.pick2_succ[4]$_DFFE_PP_/D``
-51.8       19     ``u_qstate.u_bank0.u_macro/rd_out[12]``  ``u_arb.next[32]$_DFFE_PP_/D``
==========  =====  =======================================  =======================================
