# Database edits of the ECO
