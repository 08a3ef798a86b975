# An abstract that lost the pin req_ready[1] and was sized from the frame's origin
/^  PIN req_ready\[1\]$/,/^  END req_ready\[1\]$/d
s/^  SIZE .*/  SIZE 308 BY 250 ;/
