# Registers of fdb whose next state ECO 1 changes: the way access's start,
# its target way and the way register address.
register u_regfile.start_csr
register u_regfile.start_target[*]
register u_regfile.csr_addr[*]
