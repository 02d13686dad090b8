Full adder barred in synthesis
==============================

After an RTL update the placement (``place-03``) missed by 76.6 ps on 12 endpoints, all from the
write buffer's ``enc_data`` register to the encoder's ``dfi_wrdata`` register. Synthesis had built the
parity trees of the check symbols from full adder cells, whose sum output served as a three-input XOR
and took up to 160 ps a stage:

::

   52.2   52.2 v u_write_buffer.enc_data[340]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   87.3  271.5 v u_encoder._07558_/SN (FAx1_ASAP7_75t_L)
  159.7  470.2 v u_encoder._09577_/SN (FAx1_ASAP7_75t_L)
  ...
        -76.6   slack (VIOLATED)

Setup repair can resize but does not take the cell apart. ``FAx1`` is now barred in synthesis and
layout, so the trees are built from XOR2 and XNOR2 cells.

==========  =========  ==========  ========  ==========
Run         WNS (ps)   TNS (ps)    Cells     Area (um2)
==========  =========  ==========  ========  ==========
place-03    -76.6      -387.7      81,589    27,469
place-04    0 (+26.1)  0           83,271    27,634
==========  =========  ==========  ========  ==========

The worst path is now inside the write buffer, from ``order_read`` to ``cmd_wq_addr`` (33 cells, 26.1 ps
of slack). The strip outline (``place-04s``) also meets with ideal clocks. Neither has a clock tree
yet.
