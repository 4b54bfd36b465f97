# The partition is placed timing-driven, so its registers are left where the
# placer puts them.
