enable_qn u_register_block.enable
