# registers whose next state the patch changes: the count of group n-1's words open to updates
u_synstore.transfer_count[*]
