# A level whose settings ask for it has its tree evened out to that skew once the tree is built.
if {[info exists ::tree_even_skew] && $::tree_even_skew > 0} {
    repair_clock_tree -max_skew $::tree_even_skew
}
