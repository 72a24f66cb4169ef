# sha256 of the RTL and the released patches of release 1.8, commit abc92d4.
# Written by make released-rtl-manifest from git show abc92d4:PATH; do not edit.
fe370e42920df52afa53bae1ea7edb110dd313e38c2d37c7e2176ccbe19d825e  rtl/tern_apb_bridge.sv
0b02f941598e3bebd5fb0e7848ff18412cf486677c7afedc99240947031f8c3f  rtl/tern_capture.sv
164b889b92cc56a5dfd4f83f1eabaa94acf0d1e096de0d44746d57bf8e8bc7a0  rtl/tern_clock_gate.sv
2d843a6299eaf6237884fb0639ba391681645b794ca9683171c1bc28424af097  rtl/tern_core_reset.sv
d278f437befac80a66798418ebceb68cb66ab16ec87284827e4b901cf5031c20  rtl/tern_corr_basis.sv
3f9c030d3de525ce15b53530bc25bf81a1b2bcb57038305c83b649715ef9b8bd  rtl/tern_corr_mac.sv
04037829abe4520bedb32066e41848590b64afbe820605634980b651674064c2  rtl/tern_dpd.sv
451ac58a640b8ac98413a62ca50be27d4ac04e7875364944a6a2d4df207bb08f  rtl/tern_est_divider.sv
cc2167b061b7fc4c8adb35a2dc741d7f84e8d6790e6736f1bde1e1b1801019c2  rtl/tern_fpd.sv
292e88e202ac5ab9bc8972788f6ad20f21a86d4bdf28f9d775d6e9230c3acaee  rtl/tern_fpd_coef_reg.sv
6cc23acb85b93490423c7aabba854bc154754d32ca765ad67a3180e4d6f3e094  rtl/tern_fpd_horner_step.sv
1004b9ccc466e4d9837ed8cae693fc98e8b3e54a6a128947964f8476ca32e37c  rtl/tern_grid.sv
af1b8578ea2c4b6a0262d0a62d6a211c5cb7c254987373ad5b0ddd979c0cf591  rtl/tern_grid_blend.sv
ebd50da1820339867c59a3ac83811816ef83adafc7ac24ed79fba1b958113aec  rtl/tern_grid_cell.sv
ffc79cdd65b762ae785b15ad878942dbadb33c74f794d8a85bfaab792780a5a1  rtl/tern_grid_interp.sv
2c8f50796f6d9d5705786e7ffd975a9c363edbf8b73524438b3b3f102535bc09  rtl/tern_refl_est.sv
b1603963348010c96dadbc7ed345e2bbc55c50add2b8b5f84e356b9f4e803160  rtl/tern_regfile.sv
0d2672fd02a795a1b551c717463d4eabda86cd4cb028e17c87dc534237d26412  rtl/tern_reset_sync.sv
e17fc4f202c70ba3a28dd8d9d919ee5b08486267844082faf3878b96c57f1fe6  rtl/tern_revision.sv
0970af6297f3874f0f6896938728c4e676ed7c1a6fa8526f3c04304da949f33a  rtl/tern_sram_256x32.sv
f02a92b736ce2c934b21a30130337fae127f81bb291057346f845c5667e298c5  rtl/tern_sram_64x64.sv
898d1968931bd4bee20836af27405b73198f795cdf316134f4cd342434fc3302  rtl/tern_sync.sv
c133ae030ed1978328b10ad641ad3b928bbcec862da3f749f24a241db85f752a  eco/wb_round.patch
fc909cb5bc7e0a6b09b9ce3468f6d6fb436eb76259ac4c1a5e3286945ccafb39  eco/frame_enable.patch
0410ea03aae087aaa16efe1ef075c0c0c67d210cb0e98d8cd509db283e36a2e0  eco/idle_hold.patch
a1e4883fc65ee3a4f9d64befe1312a00cd11c3291b35f839943428af41f95a0d  eco/idle_pins.patch
daa167d9c9f5cb08a350116ec20ffb5af544879921c599e490e5a82fea289923  eco/wb_round_delta.sv
