# Flat timing of eq_top with its eq_channel copies, functional mode (ps, fF)

source [file join [file dirname [info script]] copies.tcl]

# Top level
# The top's port budgets count from the mean clock arrival at its own registers, as in its
# own timing, where each copy is a macro. The copies' clock entries are cut while the top's
# constraints are read, so that their registers do not move that mean.
set clock_entries [copy_clock_entries]
set_disable_timing $clock_entries
source [file join [file dirname [info script]] ../eq_top/func.sdc]
unset_disable_timing $clock_entries

# The copies' own clocks are the top's clk_tx and clk_rxN, which reach them through their
# pins, so none of their create_clock lines is repeated here. Paths inside a copy keep the
# copy's exceptions. A path through a copy's pin is held, end to end, to the sum of the
# two levels' bounds on its two sides, since each level's own timing holds its share.
foreach channel {0 1 2 3} {
  set copy u_chan$channel
  set rx [get_clocks clk_rx$channel]
  set tx [get_clocks clk_tx]

  # Transmit window FIFO
  # The Gray pointers and the drain flag go into synchronizers. Only one bit changes at a
  # time, so the bound only keeps the bits within a cycle of each other, and the
  # synchronizers take any arrival, so there is no hold to meet.
  set first_stages [get_pins $copy/*.first_stage$*/D]
  set_max_delay 600 -ignore_clock_latency -from $tx -to $first_stages
  set_false_path -hold -from $tx -to $first_stages
  set_max_delay 600 -ignore_clock_latency -from $rx -to $first_stages
  set_false_path -hold -from $rx -to $first_stages
  # A FIFO word is read at least two clk_rx cycles after the synchronized write pointer
  # shows it, and it is held while it is read. The bound ends at the copy's own clk_rx
  # flops, because the top times its clk_tx to clk_rxN paths as synchronous.
  set words [copy_data_pins $copy $rx $first_stages]
  set_max_delay 666.67 -ignore_clock_latency -from $tx -to $words
  set_false_path -hold -from $tx -to $words

  # Register handshake
  # The bridge holds reg_write, reg_addr and reg_wdata from a clk_cfg cycle before the
  # request rises until the acknowledge falls, and reg_req is synchronized in the copy.
  # Each level gives its own side one period, so the whole path gets two. The top's bound
  # to these pins is dropped in this design, where no path ends at a module pin.
  set requests [get_pins "$copy/reg_req $copy/reg_write $copy/reg_addr[*] $copy/reg_wdata[*]"]
  set_max_delay 1333.33 -ignore_clock_latency -through $requests
  # The copy samples these inputs through its synchronizer or after it, so there is no
  # hold to meet.
  set_false_path -hold -through $requests
  # reg_ack and reg_ready are synchronized by the bridge, and reg_rdata is taken only after
  # the synchronized acknowledge. The top's bound of one clk_cfg period holds the whole
  # path, and its cut of hold stands.

  # Resets
  # rst_rx_n and rst_tx_n come straight from the top's reset ports, whose bound of one
  # period, and cut of hold, already hold the whole path to each synchronizer of the copy.

  # Scan outputs
  # Nothing reads the chains in this mode. The top's shift budget to its scan_out ports
  # holds the whole path, and its cut of hold stands.
}
