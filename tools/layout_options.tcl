# laypnr's tree builder spends skew on timing unless -max_skew bounds it. 60 ps leaves room under the 80 ps limit for routing.
set clock_tree_options {-max_skew 60}

# Setup repair with SLVT allowed changes the cells of failing paths alone. laypnr otherwise sizes every cell for slack
# and area before detailed routing (RSZ-9969), which put SLVT cells on paths that met.
set setup_repair_options {-few_cells}
