# Router settings for the functional ECO's setup repair

# Raise the repair effort for the patch alone
# With laypnr's default effort the new counter paths ended at -54 ps after extraction.
set_effort high
