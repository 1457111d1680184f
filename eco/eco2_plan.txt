# ECO 2 PLAN
# Release 1.3 on release 1.2's final database. Each spare line lists the
# pins that leave their tie net and the output. Inputs not listed stay tied,
# outputs not listed stay open. Each group keeps at least one tied input on
# each of its two tie nets. P marks a count bit, N its inverted flop output.

# CHAIN 1 COUNT, GROUP 25 (138.2, 46.3)
spare spare_g025_or3   OR3x1_ASAP7_75t_L   A=ovf_count\[16\] B=ovf_count\[17\] C=ovf_count\[18\] Y=eco2_s_or
spare spare_g025_nor0  NOR2x1_ASAP7_75t_L  A=ovf_count\[19\] B=ovf_count\[20\] Y=eco2_s_n1
spare spare_g025_nor1  NOR2x1_ASAP7_75t_L  A=ovf_count\[21\] B=ovf_count\[22\] Y=eco2_s_n2
spare spare_g025_aoi21 AOI21x1_ASAP7_75t_L A1=ovf_count\[23\] A2=ovf_count\[23\] B=ovf_count\[24\] Y=eco2_s_n3
spare spare_g025_aoi22 AOI22x1_ASAP7_75t_L A1=ovf_count\[25\] A2=ovf_count\[25\] B1=ovf_count\[26\] B2=ovf_count\[26\] Y=eco2_s_n4
spare spare_g025_and3  AND3x1_ASAP7_75t_L  A=eco2_s_n1 B=eco2_s_n2 C=eco2_s_n3 Y=eco2_s_n5
spare spare_g025_nand0 NAND2x1_ASAP7_75t_L A=eco2_s_n4 B=eco2_s_n5 Y=eco2_s_p1
spare spare_g025_nand1 NAND2x1_ASAP7_75t_L A=u_ingress1/_0079_ B=net8063 Y=eco2_s_p2
spare spare_g025_oai21 OAI21x1_ASAP7_75t_L A1=net5354 A2=net5354 B=u_ingress1/_0082_ Y=eco2_s_p3
spare spare_g025_inv0  INVx2_ASAP7_75t_L   A=eco2_s_or Y=eco2_s_n6
spare spare_g025_oai22 OAI22x1_ASAP7_75t_L A1=u_ingress1/_0261_ A2=u_ingress1/_0261_ B1=eco2_s_n6 B2=eco2_s_n6 Y=eco2_s_p4

# CHAIN 0 COUNT, GROUP 37 (135.6, 70.0)
spare spare_g037_or3   OR3x1_ASAP7_75t_L   A=ovf_count\[0\] B=ovf_count\[1\] C=ovf_count\[2\] Y=eco2_n_or
spare spare_g037_nor0  NOR2x1_ASAP7_75t_L  A=ovf_count\[3\] B=ovf_count\[4\] Y=eco2_n_n1
spare spare_g037_nor1  NOR2x1_ASAP7_75t_L  A=ovf_count\[5\] B=ovf_count\[6\] Y=eco2_n_n2
spare spare_g037_aoi21 AOI21x1_ASAP7_75t_L A1=ovf_count\[7\] A2=ovf_count\[7\] B=ovf_count\[8\] Y=eco2_n_n3
spare spare_g037_aoi22 AOI22x1_ASAP7_75t_L A1=ovf_count\[9\] A2=ovf_count\[9\] B1=ovf_count\[10\] B2=ovf_count\[10\] Y=eco2_n_n4
spare spare_g037_and3  AND3x1_ASAP7_75t_L  A=eco2_n_n1 B=eco2_n_n2 C=eco2_n_n3 Y=eco2_n_n5
spare spare_g037_nand0 NAND2x1_ASAP7_75t_L A=eco2_n_n4 B=eco2_n_n5 Y=eco2_n_p1
spare spare_g037_nand1 NAND2x1_ASAP7_75t_L A=u_ingress0/_0079_ B=u_ingress0/_0080_ Y=eco2_n_p2
spare spare_g037_oai21 OAI21x1_ASAP7_75t_L A1=u_ingress0/_0081_ A2=u_ingress0/_0081_ B=u_ingress0/_0082_ Y=eco2_n_p3
spare spare_g037_inv0  INVx2_ASAP7_75t_L   A=eco2_n_or Y=eco2_n_n6
spare spare_g037_oai22 OAI22x1_ASAP7_75t_L A1=u_ingress0/_0261_ A2=u_ingress0/_0261_ B1=eco2_n_n6 B2=eco2_n_n6 Y=eco2_n_p4

# BOTH COUNTS, CORE AND STATUS GATE, GROUP 34 (152.2, 63.4)
# eco1_n0438 is the core-in-reset bit, _0621_ is low for a STATUS address.
spare spare_g034_nor0  NOR2x1_ASAP7_75t_L  A=eco2_s_p1 B=eco2_s_p2 Y=eco2_e_n1
spare spare_g034_nor1  NOR2x1_ASAP7_75t_L  A=eco2_s_p3 B=eco2_s_p4 Y=eco2_e_n2
spare spare_g034_aoi22 AOI22x1_ASAP7_75t_L A1=eco2_n_p1 A2=eco2_n_p1 B1=eco2_n_p2 B2=eco2_n_p2 Y=eco2_e_n3
spare spare_g034_aoi21 AOI21x1_ASAP7_75t_L A1=eco2_n_p3 A2=eco2_n_p3 B=eco2_n_p4 Y=eco2_e_n4
spare spare_g034_and3  AND3x1_ASAP7_75t_L  A=eco2_e_n1 B=eco2_e_n2 C=eco2_e_n3 Y=eco2_e_n5
spare spare_g034_or3   OR3x1_ASAP7_75t_L   A=u_cfg/eco1_n0438 B=u_cfg/_0621_ C=u_cfg/_0621_ Y=eco2_e_off
spare spare_g034_oai22 OAI22x1_ASAP7_75t_L A1=eco2_e_n4 A2=eco2_e_off B1=eco2_e_n5 B2=eco2_e_off Y=eco2_e_drop
spare spare_g034_buf   BUFx4_ASAP7_75t_L   A=eco2_e_drop Y=eco2_drop

# READ DATA CORRECTIONS, GROUP 57 (156.0, 128.1)
# _0872_ is the inverted power-on reset, _0489_ the local register read
# step, _0510_ is low for a local read of ID, net17061 the power-on reset.
spare spare_g057_and3  AND3x1_ASAP7_75t_L  A=u_cfg/_0872_ B=u_cfg/_0489_ C=eco2_drop Y=eco2_status6
spare spare_g057_or3   OR3x1_ASAP7_75t_L   A=u_cfg/_0301_ B=eco2_status6 C=eco2_status6 Y=eco2_rdata6
spare spare_g057_nand0 NAND2x1_ASAP7_75t_L A=u_cfg/_0307_ B=u_cfg/_0510_ Y=eco2_rdata0_n
spare spare_g057_inv0  INVx2_ASAP7_75t_L   A=eco2_rdata0_n Y=eco2_rdata0
spare spare_g057_inv1  INVx2_ASAP7_75t_L   A=u_cfg/_0306_ Y=eco2_rdata1_n
spare spare_g057_oai21 OAI21x1_ASAP7_75t_L A1=u_cfg/net17061 A2=u_cfg/_0510_ B=eco2_rdata1_n Y=eco2_rdata1

# CHANGED REGISTERS
register u_cfg/axi_rdata\[6\]$_SDFFE_PP0P_ D=eco2_rdata6
register u_cfg/axi_rdata\[0\]$_SDFFE_PP0P_ D=eco2_rdata0
register u_cfg/axi_rdata\[1\]$_SDFFE_PP0P_ D=eco2_rdata1

# HELD NETS ROUTED AGAIN
# Their M1 or M2 wires lie over the pins of a rewired spare or register
# (scripts/eco_blockers.py on the patched DEF), so they are routed with the
# changed nets.
held net9728
held u_cfg/_0054_
held u_loop/_0906_
held u_loop/_2306_
held u_loop/_3576_
held u_loop/_3650_
held u_loop/fi_sum\[3\]
held u_loop/net12655
held u_loop/net6800
held u_loop/net7203
held u_loop/net7582
held wb_ti\[2\]
