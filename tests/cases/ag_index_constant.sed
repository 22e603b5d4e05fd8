# Load ag_index with zero at every issue
s/^      ag_index <= issue_index;$/      ag_index <= '0;/
