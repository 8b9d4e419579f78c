.. Written by make g933-gap (scripts/gap_paths.tcl and scripts/gap_table.py) from release
.. 1.1's final DEF and the flow's extraction, run 014. Do not edit.

Timing gap
==========

=====  ======  =====  =============  =========  =======  ========  ========
Mode   Corner  Check  core_clk (ps)  Endpoints  Failing  WNS (ps)  TNS (ps)
=====  ======  =====  =============  =========  =======  ========  ========
func   ss      setup  1070           17928      317      -113.3    -9593.2
func   ss      hold   1070           17922      0        32.1      0.0
func   ff      setup  1070           17928      0        154.7     0.0
func   ff      hold   1070           17922      0        11.4      0.0
shift  ss      setup  10000          7477       0        5431.8    0.0
shift  ss      hold   10000          7475       0        33.3      0.0
shift  ff      setup  10000          7477       0        5668.2    0.0
shift  ff      hold   10000          7475       0        12.1      0.0
=====  ======  =====  =============  =========  =======  ========  ========

Mode func
---------

func SS setup
~~~~~~~~~~~~~

========  =======  =======  ==========  ========  =========  ============
Unit      Class    Failing  Worst (ps)  TNS (ps)  Depth max  Depth median
========  =======  =======  ==========  ========  =========  ============
u_arb     reg2reg  63       -70.7       -1884.3   31         24
u_ctx     reg2reg  5        -58.5       -167.2    25         23
u_fetch   in2reg   26       -61.0       -454.7    11         9
u_intake  reg2reg  1        -13.3       -13.3     25         25
u_parse   reg2reg  19       -100.0      -1128.5   33         31
u_qstate  reg2reg  120      -113.3      -4787.0   33         28
u_split   reg2reg  22       -71.5       -402.8    28         26
u_stage   reg2reg  61       -63.2       -755.5    24         23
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

Worst register paths, func SS setup
-----------------------------------

==========  =====  =======================================  =======================================
Slack (ps)  Depth  Startpoint                               Endpoint
==========  =====  =======================================  =======================================
-113.3      33     ``u_qstate.pick_bank_s2[1]$_DFF_P_/QN``  ``u_qstate.u_bank3.u_macro/wd_in[126]``
-100.5      32     ``u_qstate.pick_bank_s2[1]$_DFF_P_/QN``  ``u_qstate.u_bank0.u_macro/wd_in[126]``
-100.0      33     ``u_parse.held_nlb[0]$_DFF_P_/QN``       ``u_parse.range_end[63]$_DFF_P_/D``
-99.5       32     ``u_parse.held_nlb[0]$_DFF_P_/QN``       ``u_parse.range_end[62]$_DFF_P_/D``
-96.3       32     ``u_parse.held_nlb[0]$_DFF_P_/QN``       ``u_parse.range_end[64]$_DFF_P_/D``
-96.3       33     ``u_qstate.pick_bank_s2[1]$_DFF_P_/QN``  ``u_qstate.u_bank2.u_macro/wd_in[126]``
-94.8       33     ``u_qstate.pick_bank_s2[1]$_DFF_P_/QN``  ``u_qstate.u_bank1.u_macro/wd_in[126]``
-93.8       33     ``u_parse.held_nlb[0]$_DFF_P_/QN``       ``u_parse.range_end[61]$_DFF_P_/D``
-90.7       32     ``u_qstate.pick_bank_s2[1]$_DFF_P_/QN``  ``u_qstate.u_bank3.u_macro/wd_in[125]``
-85.8       31     ``u_qstate.pick_bank_s2[1]$_DFF_P_/QN``  ``u_qstate.u_bank2.u_macro/wd_in[124]``
-85.6       25     ``u_arb.credit[23]$_SDFFE_PP0P_/QN``     ``u_qstate.u_bank2.u_icg.u_gate/ENA``
-84.2       32     ``u_qstate.pick_bank_s2[1]$_DFF_P_/QN``  ``u_qstate.u_bank3.u_macro/wd_in[123]``
-83.7       31     ``u_qstate.pick_bank_s2[1]$_DFF_P_/QN``  ``u_qstate.u_bank0.u_macro/wd_in[123]``
-83.1       32     ``u_qstate.pick_bank_s2[1]$_DFF_P_/QN``  ``u_qstate.u_bank3.u_macro/wd_in[120]``
-81.5       31     ``u_qstate.pick_bank_s2[1]$_DFF_P_/QN``  ``u_qstate.u_bank0.u_macro/wd_in[124]``
-81.4       31     ``u_qstate.pick_bank_s2[1]$_DFF_P_/QN``  ``u_qstate.u_bank3.u_macro/wd_in[121]``
-81.4       32     ``u_qstate.pick_bank_s2[1]$_DFF_P_/QN``  ``u_qstate.u_bank3.u_macro/wd_in[127]``
-81.2       32     ``u_parse.held_nlb[0]$_DFF_P_/QN``       ``u_parse.range_end[60]$_DFF_P_/D``
-79.0       23     ``u_arb.credit[14]$_SDFFE_PP0P_/QN``     ``u_qstate.u_bank3.u_icg.u_gate/ENA``
-77.8       30     ``u_qstate.pick_bank_s2[1]$_DFF_P_/QN``  ``u_qstate.u_bank2.u_macro/wd_in[123]``
==========  =====  =======================================  =======================================
