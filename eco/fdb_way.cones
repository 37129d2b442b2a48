# Registers of fdb_way whose next state ECO 1 changes. The count's low
# eleven bits keep theirs, since an increment or decrement of twelve bits
# leaves them as one of eleven bits did.
register u_write.count[11]
register u_csr.csr_rdata[11]
added    u_write.count[11]  after  u_write.count[10]
