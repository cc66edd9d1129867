# Four-state simulation for the project's own checks
SIMULATE := tools/simulate
