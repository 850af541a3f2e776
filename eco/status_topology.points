u_drain.entry_word_q[0][0][16]$_DFFE_PP_:data
u_drain.entry_word_q[1][0][16]$_DFFE_PP_:data
u_drain.entry_word_q[2][0][16]$_DFFE_PP_:data
u_drain.entry_word_q[3][0][16]$_DFFE_PP_:data
u_ctrl.reg_rdata_o[16]$_DFFE_PP_:data
