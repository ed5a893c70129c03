553106cc92e0dcea48a74df4ec2d6a8f36c2439353a0bf3d887a3d8afb39cac2  dpi_slice/layout/6_final.def
f60014aee8c4b54d1066a1454128f17b1dcaf7ff614ce667afb8eaed4d391e74  dpi_slice/layout/6_final.gds
1bcc7b301354327f7221355bcb9fb0453509d29901ce448e5a4113db2de37b32  dpi_top/layout/6_final.def
218bac821b0855ba8c08194be03efcdafdc11f394f80b96faa16339b1714459e  dpi_top/layout/6_final_top.gds
00f7d312dfee51266d1736d7e9b26bf77811604c77897bb259ba352f85683309  dpi_top/layout/6_final.gds
