# Bytes of the tag window past byte 191 read as x, as before the window was padded with zeros
s/{640'b0, window}/{640'bx, window}/
