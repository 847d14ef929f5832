2e935caebc59
