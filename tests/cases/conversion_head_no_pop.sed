# The descriptor queue's head gate opens on a load only, not on a pop
s/\.en(head_load | pop)/.en(head_load)/
