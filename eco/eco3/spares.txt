# AXI WRITE DATA
# The burst length FIFO is pushed with send and takes staged_length, in place of the
# address_accepted and accepted_length registers. The cluster's netlist has send only
# inside the address register's enable: the AO32 _27229_ gives rst_n & !send. Every
# gate that took address_accepted ANDs it with rst_n (the pointers', count's and
# entries' next states), so the AO32's output stands for !address_accepted and its
# inverter _31001_ then gives send. staged_length's inverted outputs stand for
# accepted_length's. The two registers are left with scan-chain loads alone.
pin _31001_ A  _27229_/Y
pin _31269_ B3 _27229_/Y
pin _31270_ C2 _27229_/Y
pin _31004_ B2 u_dma.u_write.staged_length\[0\]$_DFFE_PP_/QN
pin _31016_ A  u_dma.u_write.staged_length\[0\]$_DFFE_PP_/QN
pin _31006_ A  u_dma.u_write.staged_length\[1\]$_DFFE_PP_/QN
pin _31009_ A  u_dma.u_write.staged_length\[2\]$_DFFE_PP_/QN
pin _31012_ A  u_dma.u_write.staged_length\[3\]$_DFFE_PP_/QN

# The count's adder takes send from a spare AOI21 of the inverted AWREADY, awvalid and the
# inverted staged_valid, beside the adder. Through the AO32 and _31001_ (7 loads) the
# AWREADY path to count[2] missed setup at SS by 6 ps.
gate push_count  AOI21 A1=_27205_/Y A2=_27206_/Y B=u_dma.u_write.staged_valid$_DFFE_PP_/QN at=_31356_
pin _31356_ A push_count

# DRAINED
# drained = drained_state & (queue words == 0) & (held words == 0), from the flops'
# inverted outputs. Its inverse replaces the drained register's inverted output at the
# OR2 _27690_ (bist_running | !drained), which feeds STATUS[7] and the BIST start. An
# OAI21 with A1 and A2 joined serves as a NAND2, and an OAI22 with its pairs joined too.
gate words_low   NAND2 A=u_frontend.u_queue.words\[0\]$_DFF_P_/QN B=u_frontend.u_queue.words\[1\]$_DFF_P_/QN
gate words_high  NAND2 A=u_frontend.u_queue.words\[2\]$_DFF_P_/QN B=u_frontend.u_queue.words\[3\]$_DFF_P_/QN
gate head_held   OAI21 A1=u_frontend.head_words\[0\]$_DFFE_PP_/QN A2=u_frontend.head_words\[0\]$_DFFE_PP_/QN B=u_frontend.head_words\[1\]$_DFFE_PP_/QN
gate queue_empty NOR2  A=words_low B=words_high
gate state_empty NOR2  A=u_frontend.drained$_DFF_P_/QN B=head_held
gate not_drained OAI22 A1=queue_empty A2=queue_empty B1=state_empty B2=state_empty
pin _27690_ B not_drained
