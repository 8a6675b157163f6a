# laypnr's tree builder spends skew on timing unless -max_skew bounds it. 60 ps leaves room under the 80 ps limit for routing.
set clock_tree_options {-max_skew 60}
