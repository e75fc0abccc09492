# Take tlast_pending out of the sequencer's reset
/^      tlast_pending <= 1'b0;$/d
