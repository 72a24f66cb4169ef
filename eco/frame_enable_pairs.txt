# Spare flops that the frame-enable ECO puts to use, each with the register of the patched RTL
# that it stands for in the layout proof (instance in the layout, register in the synthesis)
spare_fpdctl_2_flop0 u_fpd.active_enable$_DFFE_PP0P_
