instance,cell,island,role,rtl_name,tied_pins,replaces
spare_h3_sdf0,SDFHx1_ASAP7_75t_L,h3,register,u_host_if.u_fabric.fabric_seen,SI SE,
spare_h3_and4,AND4x1_ASAP7_75t_L,h3,gate,u_host_if.u_fabric.clear_fabric_seen (STATUS write decode),,
spare_h3_and2,AND2x2_ASAP7_75t_L,h3,gate,u_host_if.u_fabric.clear_fabric_seen,,
spare_h3_nor2a,NOR2x1_ASAP7_75t_L,h3,gate,u_host_if.u_fabric.fabric_seen (held unless cleared),,
spare_h3_or2,OR2x2_ASAP7_75t_L,h3,gate,u_host_if.u_fabric.fabric_seen (next state),,
spare_h3_inv0,INVx2_ASAP7_75t_L,h3,gate,u_host_if.u_fabric.fabric_seen (true polarity),,
spare_h3_ao21,AO21x1_ASAP7_75t_L,h3,gate,u_host_if.u_fabric.ahb_hrdata[5] (STATUS read),,
spare_rev0_tiehi,TIEHIx1_ASAP7_75t_L,rev0,revision,u_host_if.u_fabric.u_revision.rev[0],,u_host_if/u_fabric.u_revision/_01_
