# Registers whose next state the change adds or alters
# None yet for release 2.0.
