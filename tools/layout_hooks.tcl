# Layout tool hooks

# Choose the extraction engine
# The engine of commit 79f63564 reads clock net capacitance within 1% of sign-off's extraction on
# the routed layout, the current one 6% heavier on average (run record Timer correlation).
proc layout_tool_extraction {} {
  set_extraction_version 79f63564
}
