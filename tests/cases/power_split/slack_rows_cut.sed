# timing/func/ss_100C_1v60/sta.tsv
# Cut the slack and start point off the enable pin rows, as a timing run stopped while writing them
/^slack\tmax\tsetup\t.*\/DE\t/ s/\t[^\t]*\t[^\t]*$//
