# Database edits of the ECO

# None yet for release 2.0: the routed database is kept as it is.
