# registers whose next state the ECO changes where the cone's random patterns see no change,
# as the sign-off's equivalence check of the ECO layout without this list found them: the
# result register's status bits 0 and 2, written from the sequencer's status when a result
# passes the formatter's skid register
u_formatter.res_data[24]
u_formatter.res_data[26]
