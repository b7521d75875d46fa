# expect error
/^NETS /,$ d
