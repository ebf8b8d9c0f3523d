# Router clean-up

# Mend the markers that detailed_route leaves, and count what is left
set violations [finish_route]
