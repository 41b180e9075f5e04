cell,master,function,inputs
u_fabric.reset_seen$_SDFFE_PP1P_,SDFHx1_ASAP7_75t_L,DFF,D=cell:rs_next
rs_addr_a,AND4x1_ASAP7_75t_L,AND4,A=reg:u_fabric.data_addr[1] B=reg:u_fabric.data_addr[2] C=reg:u_fabric.data_addr[3] D=reg:u_fabric.data_addr[4]
rs_addr_b,AND4x1_ASAP7_75t_L,AND4,A=reg:u_fabric.data_addr[5] B=reg:u_fabric.data_addr[6] C=reg:u_fabric.data_addr[7] D=reg:u_fabric.data_addr[8]
rs_addr_c,AND4x1_ASAP7_75t_L,AND4,A=reg:u_fabric.data_addr[9] B=reg:u_fabric.data_addr[10] C=reg:u_fabric.data_addr[11] D=reg:u_fabric.data_addr[12]
rs_addr_d,AND4x1_ASAP7_75t_L,AND4,A=reg:u_fabric.data_addr[13] B=reg:u_fabric.data_addr[14] C=reg:u_fabric.data_addr[15] D=reg:u_fabric.data_addr[16]
rs_first,NOR2x1_ASAP7_75t_L,NOR2,A=reg:u_fabric.data_addr[0] B=reg:u_fabric.phase[0]
rs_status,AND5x1_ASAP7_75t_L,AND5,A=cell:rs_addr_a B=cell:rs_addr_b C=cell:rs_addr_c D=cell:rs_addr_d E=cell:rs_first
rs_write,AND4x1_ASAP7_75t_L,AND4,A=reg:u_fabric.phase[1] B=reg:u_fabric.phase[2] C=port:ahb_hreadyout D=in:ahb_hwdata[4]
rs_clear,AND2x2_ASAP7_75t_L,AND2,A=cell:rs_status B=cell:rs_write
rs_live,NOR2x1_ASAP7_75t_L,NOR2,A=reg:u_fabric_reset_sync.stage2 B=reg:u_fabric.u_alive_sync.stage2
rs_next,OAI21x1_ASAP7_75t_L,OAI21,A1=cell:u_fabric.reset_seen$_SDFFE_PP1P_ A2=cell:rs_clear B=cell:rs_live
rs_seen_sel,NOR2x1_ASAP7_75t_L,NOR2,A=reg:u_fabric.read_sel[1] B=cell:u_fabric.reset_seen$_SDFFE_PP1P_
rs_rdata4,AO31x2_ASAP7_75t_L,AO31,A1=reg:u_fabric.read_sel[0] A2=reg:u_fabric.read_sel[2] A3=cell:rs_seen_sel B=port:ahb_hrdata[4]
rs_id_sel,NOR3x1_ASAP7_75t_L,NOR3,A=reg:u_fabric.read_sel[0] B=reg:u_fabric.read_sel[1] C=reg:u_fabric.read_sel[2]
rs_rdata1,OR2x2_ASAP7_75t_L,OR2,A=port:ahb_hrdata[1] B=cell:rs_id_sel
rs_rdata0,OA31x2_ASAP7_75t_L,OA31,A1=reg:u_fabric.read_sel[0] A2=reg:u_fabric.read_sel[1] A3=reg:u_fabric.read_sel[2] B1=port:ahb_hrdata[0]
