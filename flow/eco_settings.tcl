# functional ECOs on a frozen layout

# a new load farther than this (um) from the driver of a start net is buffered beside that
# driver, so that the start net's own paths see one short pin more and not the patch's wire
set eco_isolation_distance 10
set eco_isolation_buffer BUFx2_ASAP7_75t_R
