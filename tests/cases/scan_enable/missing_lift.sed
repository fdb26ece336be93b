/^scan enable: case analysis lifted on test_mode$/d
