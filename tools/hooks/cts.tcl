# laypnr's tree builder: options of its own

# The builder spends skew on timing unless -max_skew bounds it, and that
# would move registers on port paths away from their clock's mean.
set ::cts_tool_options {-max_skew 30}
