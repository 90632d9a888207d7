# laypnr settings of the flat timing sessions

# laypnr adds a delay where inputs of one gate switch together (set_joint_inputs, on by
# default). On a flat netlist we saw it only where two pins share one net, but on a design
# linked with its hierarchy, as the flat die is, it also takes gates whose inputs come from
# logic launched on the same edge. The partition's own sessions and its Liberty views read
# its flat netlist, so the copies' adders read up to 17.7 ps slower here (run flat-1). It
# is turned off to time a copy's cells as the partition does, and as sign-off, which has
# no such model.
set_joint_inputs 0
