# TREE BUILDER OPTIONS
# Clock gates driven late from ports stood 150 to 260 ps ahead of their
# registers, at the head of their own trees. Copies of each gate near its
# leaves are clocked close to the registers.
set clock_tree_options {-clone_clock_gates}
