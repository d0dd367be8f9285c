s/(scan_in\[2\])/(scan_in[swap])/
s/(scan_in\[3\])/(scan_in[2])/
s/(scan_in\[swap\])/(scan_in[3])/
