# power/instances.tsv
# Cut the table inside a row and drop the rest, as a power run stopped while writing it
50000 s/\t[^\t]*\t[^\t]*$//
50001,$ d
