# Faulty netlist for scripts/rtl_lockstep.sh: the output buffer of rb_ack
# becomes an inverter. Applied with sed -z, so \n matches inside the file.
s/BUFx4_ASAP7_75t_\(L\|R\|SL\) \([^ ]*\) (\.A(\([^)]*\)),\n\( *\)\.Y(rb_ack))/INVx2_ASAP7_75t_\1 \2 (.A(\3),\n\4.Y(rb_ack))/
