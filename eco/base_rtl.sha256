2353bd27de383fe8f0d866d240b40badb6e8c93349d4b3397c5f573ca5881675  rtl/favg_aux_pipe.sv
2235673b2f08b450018a713a7e895c945ba4dc544ca8cea4fc6d954d9e633c1f  rtl/favg_axi.sv
213bcc97b2f2792e5ff5782a1dc70388fe2277176f7e53e3f0a70ea0c6517d85  rtl/favg_clock_gate.sv
b856e1f21ff417fa45e6293c2d667358577488654c2e6b234a5f4ec2b4244c49  rtl/favg_corr.sv
90d0b3b75b368ad43b74c8187f6a0fad940808a63bbaebf83ddf4e71c7c2b35f  rtl/favg_corr_lane.sv
16ce36475797299086ac6328fda3ef32f4e238b98ffe179c3023c6055d27b95b  rtl/favg_corr_row.sv
e2f68284d41341b6b74ada59aeb0102c24f8cad32027a5113c29d6efc2200b87  rtl/favg_ctrl.sv
8f115b5f24ddef5576f679a28d46407e6f36172e2758d83871b8b097e6894944  rtl/favg_dwell.sv
0a9e4e721f76035217ae795098fcb963b99b6ea52ed586ecdf47cadf1ee74165  rtl/favg_dwell_divider.sv
8e79503518ebf5a6570f342cbc355d949d54482be50b75d0375f5066e12af1e8  rtl/favg_peak.sv
e5feeb33e2f25d628eef30ceff9a6762d3c67da5eeaa5e52197ba6406b7fa131  rtl/favg_ref_hub.sv
4db466c1661e8a113066b1a4259a035339bc1bbf460d6ef6da78e9414cdb8ace  rtl/favg_ref_wall.sv
e85301032a638661e31b24124a2d44cd6a09c398bbad018f592425919029c988  rtl/favg_register.sv
a77bda4115abdeee3974853e99fd822d77cb1fa05ac4d2d45d7835720c9643a8  rtl/favg_regs.sv
dd1c59b1ac9aeb74b184bf47fd72cc629b95fbc4d0af4cae6fae679d319e0c6e  rtl/favg_reset_sync.sv
80563010cc8650ed73232c347c9c76c8b0aa78a3fd4ac9dea06e3ccc2e9abcf0  rtl/favg_sram_512x32.sv
3b7c27acbfc4aacc5c9a2ce0e6f3a7e9e52f530a6b76f064de3e40e47cf11831  rtl/favg_strip_capture.sv
606b888675913695a723d7f238d59994395e5b62b497219fe791362061b52cbd  rtl/favg_sync.sv
6ccbb23e42380818cbec37442dd00822bbd1b68d7d81bea7b89e10c0f4ffe0f3  rtl/sarlat_favg.sv
