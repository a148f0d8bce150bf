instance	master	tie
