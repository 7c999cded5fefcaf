# Registers whose next state the clamp changes: the credit counters and every
# register fed by send. The base netlist must differ from the patched RTL at
# these points and at no other.
u_txq.last_queue
u_txq.g_queue[0].credit[0]
u_txq.g_queue[0].credit[1]
u_txq.g_queue[0].credit[2]
u_txq.g_queue[0].credit[3]
u_txq.g_queue[0].count[0]
u_txq.g_queue[0].count[1]
u_txq.g_queue[0].count[2]
u_txq.g_queue[0].held
u_txq.g_queue[0].read_pointer[0]
u_txq.g_queue[0].read_pointer[1]
u_txq.g_queue[1].credit[0]
u_txq.g_queue[1].credit[1]
u_txq.g_queue[1].credit[2]
u_txq.g_queue[1].credit[3]
u_txq.g_queue[1].count[0]
u_txq.g_queue[1].count[1]
u_txq.g_queue[1].count[2]
u_txq.g_queue[1].held
u_txq.g_queue[1].read_pointer[0]
u_txq.g_queue[1].read_pointer[1]
u_txq.empty
u_txq.rtr_tx_valid_q
u_txq.rtr_tx_data[0]
u_txq.rtr_tx_data[1]
u_txq.rtr_tx_data[2]
u_txq.rtr_tx_data[3]
u_txq.rtr_tx_data[4]
u_txq.rtr_tx_data[5]
u_txq.rtr_tx_data[6]
u_txq.rtr_tx_data[7]
u_txq.rtr_tx_data[8]
u_txq.rtr_tx_data[9]
u_txq.rtr_tx_data[10]
u_txq.rtr_tx_data[11]
u_txq.rtr_tx_data[12]
u_txq.rtr_tx_data[13]
u_txq.rtr_tx_data[14]
u_txq.rtr_tx_data[15]
u_txq.rtr_tx_data[16]
u_txq.rtr_tx_data[17]
u_txq.rtr_tx_data[18]
u_txq.rtr_tx_data[19]
u_txq.rtr_tx_data[20]
u_txq.rtr_tx_data[21]
u_txq.rtr_tx_data[22]
u_txq.rtr_tx_data[23]
u_txq.rtr_tx_data[24]
u_txq.rtr_tx_data[25]
u_txq.rtr_tx_data[26]
u_txq.rtr_tx_data[27]
u_txq.rtr_tx_data[28]
u_txq.rtr_tx_data[29]
u_txq.rtr_tx_data[30]
u_txq.rtr_tx_data[31]
u_txq.rtr_tx_data[32]
u_txq.rtr_tx_data[33]
u_txq.rtr_tx_data[34]
u_txq.rtr_tx_data[35]
u_txq.rtr_tx_data[36]
