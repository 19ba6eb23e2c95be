# stages of the tile, in pipeline order
unit {clock tree and gates} clkbuf_* *.u_icg
unit {input register and isolation} u_edge*.e_s1* u_edge*.a_s1* u_edge*.b_s1* u_depth.*_s1* u_bary*.*_s1* zmin_s1* \
    zmax_s1* cols_s1* rows_s1* strap_* input*
unit {stage-2 copies of the steps and clamp range} u_edge*.a_s2* u_edge*.b_s2* u_edge*.a_copy* u_edge*.b_copy* \
    u_depth.dx_s2* u_depth.dy_s2* u_bary*.dx_s2* u_bary*.dy_s2* u_depth.*_copy* u_bary*.*_copy* zmin_s2* zmax_s2* \
    zmin_copy* zmax_copy*
unit {quad base} u_edge*.emax_s2* u_edge*.emin_s2* u_edge*.far_s2* u_edge*.sign_s2* u_depth.*_s2* u_bary*.*_s2* in_box_s2* overtaken*
unit {third stage} u_depth.pix_* u_bary*.pix_* outer_s3* inner_s3* zmin_s3* zmax_s3*
unit {record} quad_data* output*
unit {valid flags and reset} s1_valid* s2_valid* quad_early* rst_q*

# cells of the layout flow
unit {repair and hold buffers} hold* rebuffer* split* max_length* load_slew*
unit {stage logic not otherwise attributed}

# Synthesis numbers the datapath cells, and the repair's rebuilt logic is numbered too.
traced {stage logic not otherwise attributed} _*_ remap*
